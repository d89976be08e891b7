// Transport units of the card and the register-bus decode between them.
module toe_core
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk_osc,
  input  logic rst_osc,
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_mem,
  input  logic rst_mem,
  input  logic clk_link_eclk,
  input  logic clk_link_eclk90,
  input  logic link_pll_lock,
  input  logic rst_link,
  input  logic [PORTS-1:0] clk_rx,
  input  logic [PORTS-1:0] rst_rx,
  input  logic [7:1] reset_notice,  // osc domain, bits as soft_reset

  // HOST LINK PINS
  input  logic        link_rx_clk_p,
  input  logic [11:0] link_rx_data_p,
  output logic        link_tx_clk_p,
  output logic [11:0] link_tx_data_p,

  // GMII SIDE OF THE RGMII CELLS
  output logic [PORTS-1:0][7:0] gmii_txd,
  output logic [PORTS-1:0]      gmii_tx_en,
  output logic [PORTS-1:0]      gmii_tx_er,
  input  logic [PORTS-1:0][7:0] gmii_rxd,
  input  logic [PORTS-1:0]      gmii_rx_dv,
  input  logic [PORTS-1:0]      gmii_rx_er,

  // SDRAM SIDE OF THE I/O CELLS
  output logic [CHANNELS-1:0]       sdram_cke,
  output logic [CHANNELS-1:0]       sdram_cs_n,
  output logic [CHANNELS-1:0]       sdram_ras_n,
  output logic [CHANNELS-1:0]       sdram_cas_n,
  output logic [CHANNELS-1:0]       sdram_we_n,
  output logic [CHANNELS-1:0][1:0]  sdram_ba,
  output logic [CHANNELS-1:0][12:0] sdram_a,
  output logic [CHANNELS-1:0][3:0]  sdram_dqm,
  output logic [CHANNELS-1:0][31:0] sdram_dq_out,
  output logic [CHANNELS-1:0]       sdram_dq_oe,
  input  logic [CHANNELS-1:0][31:0] sdram_dq_in,

  // BOARD-LEVEL REGISTER SLAVES
  output logic     mdio_reg_valid,
  output reg_req_t mdio_reg_req,
  input  logic     mdio_reg_rsp_valid,
  input  reg_rsp_t mdio_reg_rsp,
  input  logic [2:0] pll_lock,       // core, mem, link
  output logic [7:0] soft_reset,     // osc, core, mem, link, rx0 to rx3
  output logic       reload          // drive PROGRAMN low
);

  // CORE RESET COPIES
  // The core reset reaches about 19,000 flops. Each unit takes its own registered copy, so
  // that the copies are placed by their units and no single net spans the device. Every
  // copy has the same one-cycle delay, so all units leave reset in the same cycle.
  localparam int RESET_BUS     = 0;
  localparam int RESET_LINK    = 1;
  localparam int RESET_TABLE   = 2;
  localparam int RESET_CONTROL = 3;
  localparam int RESET_ALLOC   = 4;
  localparam int RESET_SDRAM   = RESET_ALLOC + CHANNELS;
  localparam int RESET_CHANNEL = RESET_SDRAM + CHANNELS;
  localparam int RESET_MAC     = RESET_CHANNEL + CHANNELS;
  localparam int RESET_PARSER  = RESET_MAC + PORTS;
  localparam int RESET_BUILDER = RESET_PARSER + PORTS;
  localparam int RESET_STAGES  = RESET_BUILDER + PORTS;
  localparam int RESET_COPIES  = RESET_STAGES + PORTS;

  // verilator lint_off SYNCASYNCNET
  logic [RESET_COPIES-1:0] unit_rst;
  // verilator lint_on SYNCASYNCNET

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset
    reset_copy u_copy (.clk(clk_core), .rst_in(rst_core), .rst_out(unit_rst[copy]));
  end

  // REGISTER BUS
  localparam int SLAVES = 20;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = SLAVES / GROUPS;

  logic                  master_valid;
  reg_req_t              master_req;
  logic                  master_rsp_valid;
  reg_rsp_t              master_rsp;
  logic     [SLAVES-1:0] slave_valid;
  logic     [SLAVES-1:0] slave_rsp_valid;
  reg_rsp_t [SLAVES-1:0] slave_rsp;
  logic     [4:0]        slave_select;
  logic                  slave_hit;
  logic                  unmapped;
  logic                  link_up;
  logic     [PORTS-1:0]  rx_up;

  // Slave order: global, mac 0-3, alloc 0-1, sdram 0-1, tcp, table, parser 0-3, builder 0-3, mdio
  always_comb begin
    slave_hit = 1'b1;
    slave_select = '0;
    unique case (master_req.addr[15:12])
      4'h0: slave_select = 5'd0;
      4'h1: slave_select = 5'd1 + 5'(master_req.addr[9:8]);
      4'h2: slave_select = 5'd5 + 5'(master_req.addr[8]);
      4'h3: slave_select = 5'd7 + 5'(master_req.addr[8]);
      4'h4: slave_select = 5'd9;
      4'h5: slave_select = 5'd10;
      4'h7: slave_select = 5'd11 + 5'(master_req.addr[9:8]);
      4'h8: slave_select = 5'd15 + 5'(master_req.addr[9:8]);
      4'h9: slave_select = 5'd19;
      default: slave_hit = 1'b0;
    endcase
    if (master_req.addr[15:12] inside {4'h1, 4'h7, 4'h8} && master_req.addr[11:10] != 2'b00) slave_hit = 1'b0;
    if (master_req.addr[15:12] inside {4'h2, 4'h3} && master_req.addr[11:9] != 3'b000) slave_hit = 1'b0;
    if (master_req.addr[15:12] inside {4'h0, 4'h4, 4'h5, 4'h9} && master_req.addr[11:8] != 4'h0) slave_hit = 1'b0;
  end

  // The request takes two register stages and the response one, because the slaves are spread
  // over the whole device. The first stage holds the decoded slave, so that the load enable
  // of each copy is one gate from flops. The master holds one request at a time, so the
  // added latency costs nothing. Each slave has its own copy of the request, loaded only for
  // its own accesses, so that the copies stay apart and each is placed by its slave.
  logic                  decode_valid, decode_unmapped;
  logic     [SLAVES-1:0] decode_select;
  reg_req_t              decode_req;
  reg_req_t [SLAVES-1:0] bus_req;

  always_ff @(posedge clk_core) begin
    decode_valid  <= master_valid && slave_hit;
    decode_select <= SLAVES'(1) << slave_select;
    decode_req    <= master_req;
    // The host link answers 0x6000 to 0x60FF, and 0x6100 to 0x6FFF are left to time out
    decode_unmapped <= master_valid && !slave_hit && master_req.addr[15:12] != 4'h6;
    if (unit_rst[RESET_BUS]) begin
      decode_valid    <= 1'b0;
      decode_unmapped <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < SLAVES; i++)
      if (decode_valid && decode_select[i]) bus_req[i] <= decode_req;
    slave_valid <= decode_valid ? decode_select : '0;
    unmapped    <= decode_unmapped;
    if (unit_rst[RESET_BUS]) begin
      slave_valid <= '0;
      unmapped    <= 1'b0;
    end
  end

  // Response merge in two levels
  logic     [GROUPS-1:0] group_valid;
  reg_rsp_t [GROUPS-1:0] group_rsp;

  always_ff @(posedge clk_core) begin
    for (int group = 0; group < GROUPS; group++) begin
      reg_rsp_t merged;
      merged = '0;
      for (int i = group * GROUP_SIZE; i < (group + 1) * GROUP_SIZE; i++)
        if (slave_rsp_valid[i]) merged = merged | slave_rsp[i];
      group_valid[group] <= |slave_rsp_valid[group * GROUP_SIZE +: GROUP_SIZE];
      group_rsp[group] <= merged;
    end
    if (unit_rst[RESET_BUS]) group_valid <= '0;
  end

  always_ff @(posedge clk_core) begin
    reg_rsp_t merged;
    merged = '{rdata: '0, error: unmapped};
    for (int group = 0; group < GROUPS; group++)
      if (group_valid[group]) merged = merged | group_rsp[group];
    master_rsp_valid <= |group_valid || unmapped;
    master_rsp <= merged;
    if (unit_rst[RESET_BUS]) master_rsp_valid <= 1'b0;
  end

  // GLOBAL REGISTERS
  global_regs #(.VARIANT(VARIANT)) u_global (
    .clk(clk_core), .rst(unit_rst[RESET_BUS]),
    .reg_valid(slave_valid[0]), .reg_req(bus_req[0]),
    .reg_rsp_valid(slave_rsp_valid[0]), .reg_rsp(slave_rsp[0]),
    .pll_lock, .link_up, .rx_up,
    .soft_reset, .reload
  );

  assign mdio_reg_valid = slave_valid[19];
  assign mdio_reg_req = bus_req[19];
  assign slave_rsp_valid[19] = mdio_reg_rsp_valid;
  assign slave_rsp[19] = mdio_reg_rsp;

  // UNIT BOUNDARY STAGES
  // Every stream between two units passes a register stage, because the units are spread
  // over the whole device. Event streams, at most one transfer in two cycles, take a stage
  // that holds one transfer. The SDRAM data streams take a skid stage, and the other word
  // streams a stage that passes ready through.

  // HOST LINK
  logic  [PORTS-1:0] payload_source_valid, payload_source_ready, payload_valid, payload_ready;
  word_t [PORTS-1:0] payload_source, payload;
  logic  [PORTS-1:0] recv_source_valid, recv_source_ready, recv_valid, recv_ready;
  word_t [PORTS-1:0] recv_source, recv;
  logic              desc_source_valid, desc_source_ready, desc_valid, desc_ready;
  desc_t             desc_source, desc;
  logic              notice_source_valid, notice_source_ready, notice_valid, notice_ready;
  notice_t           notice_source, notice;
  logic              cpl_source_valid, cpl_source_ready, cpl_valid, cpl_ready;
  cpl_t              cpl_source, cpl;

  host_link u_link (
    .clk_core, .rst_core(unit_rst[RESET_LINK]), .clk_osc, .rst_osc,
    .clk_link_eclk, .clk_link_eclk90, .link_pll_lock, .rst_link,
    .link_notice(reset_notice[3]),
    .rx_clk_p(link_rx_clk_p), .rx_data_p(link_rx_data_p),
    .tx_clk_p(link_tx_clk_p), .tx_data_p(link_tx_data_p),
    .payload_valid(payload_source_valid), .payload_ready(payload_source_ready), .payload(payload_source),
    .desc_valid(desc_source_valid), .desc_ready(desc_source_ready), .desc(desc_source),
    .recv_valid, .recv_ready, .recv,
    .notice_valid, .notice_ready, .notice,
    .cpl_valid, .cpl_ready, .cpl,
    .reg_valid(master_valid), .reg_req(master_req),
    .reg_rsp_valid(master_rsp_valid), .reg_rsp(master_rsp),
    .link_up
  );

  reg_hold #(.WIDTH($bits(desc_t))) u_desc_stage (
    .clk(clk_core), .rst(unit_rst[RESET_CONTROL]),
    .in_valid(desc_source_valid), .in_ready(desc_source_ready), .in_data(desc_source),
    .out_valid(desc_valid), .out_ready(desc_ready), .out_data(desc)
  );

  reg_hold #(.WIDTH($bits(notice_t))) u_notice_stage (
    .clk(clk_core), .rst(unit_rst[RESET_CONTROL]),
    .in_valid(notice_source_valid), .in_ready(notice_source_ready), .in_data(notice_source),
    .out_valid(notice_valid), .out_ready(notice_ready), .out_data(notice)
  );

  reg_hold #(.WIDTH($bits(cpl_t))) u_cpl_stage (
    .clk(clk_core), .rst(unit_rst[RESET_CONTROL]),
    .in_valid(cpl_source_valid), .in_ready(cpl_source_ready), .in_data(cpl_source),
    .out_valid(cpl_valid), .out_ready(cpl_ready), .out_data(cpl)
  );

  // PER-PORT SIGNALS
  // A "source" signal is driven by the producing unit, its plain name arrives at the consumer
  logic  [PORTS-1:0] mac_tx_source_valid, mac_tx_source_ready, mac_tx_valid, mac_tx_ready;
  logic  [PORTS-1:0] mac_rx_source_valid, mac_rx_source_ready, mac_rx_valid, mac_rx_ready;
  word_t [PORTS-1:0] mac_tx_source, mac_tx, mac_rx_source, mac_rx;
  logic  [PORTS-1:0][47:0] station_mac;

  logic        [PORTS-1:0] lookup_source_valid, lookup_source_ready, lookup_valid, lookup_ready;
  lookup_req_t [PORTS-1:0] lookup_source, lookup_req;
  logic        [PORTS-1:0] lookup_rsp_source_valid, lookup_rsp_valid;
  lookup_rsp_t [PORTS-1:0] lookup_rsp_source, lookup_rsp;
  logic        [PORTS-1:0] info_source_valid, info_source_ready, info_valid, info_ready;
  logic        [PORTS-1:0][CONN_W-1:0] info_source, info_conn;
  logic        [PORTS-1:0] info_rsp_source_valid, info_rsp_valid;
  conn_info_t  [PORTS-1:0] info_rsp_source, info_rsp;

  logic         [PORTS-1:0] seg_source_valid, seg_source_ready, seg_valid, seg_ready;
  seg_event_t   [PORTS-1:0] seg_source, seg;
  logic         [PORTS-1:0] verdict_source_valid, verdict_valid;
  seg_verdict_t [PORTS-1:0] verdict_source, verdict;
  logic         [PORTS-1:0] store_source_valid, store_source_ready, store_valid, store_ready;
  store_event_t [PORTS-1:0] store_source, store;
  logic         [PORTS-1:0] tx_req_source_valid, tx_req_source_ready, tx_req_valid, tx_req_ready;
  tx_req_t      [PORTS-1:0] tx_req_source, tx_req;
  logic         [PORTS-1:0] tx_done_source_valid, tx_done_source_ready, tx_done_valid, tx_done_ready;
  tx_done_t     [PORTS-1:0] tx_done_source, tx_done;

  logic        [PORTS-1:0] append_source_valid, append_source_ready, append_valid, append_ready;
  append_req_t [PORTS-1:0] append_source, append_req;
  logic        [PORTS-1:0] append_rsp_source_valid, append_rsp_valid;
  alloc_rsp_t  [PORTS-1:0] append_rsp_source, append_rsp;
  logic        [PORTS-1:0] read_source_valid, read_source_ready, read_valid, read_ready;
  read_req_t   [PORTS-1:0] read_source, read_req;
  logic        [PORTS-1:0] read_rsp_source_valid, read_rsp_valid;
  alloc_rsp_t  [PORTS-1:0] read_rsp_source, read_rsp;
  logic        [PORTS-1:0] read_done_source_valid, read_done_source_ready, read_done_valid, read_done_ready;
  logic        [PORTS-1:0][SLOT_W-1:0] read_done_source, read_done_slot;

  logic       [PORTS-1:0] mem_req_source_valid, mem_req_source_ready, mem_req_valid, mem_req_ready;
  mem_req_t   [PORTS-1:0] mem_req_source, mem_req;
  logic       [PORTS-1:0] mem_wdata_source_valid, mem_wdata_source_ready, mem_wdata_valid, mem_wdata_ready;
  logic       [PORTS-1:0][31:0] mem_wdata_source, mem_wdata;
  logic       [PORTS-1:0] mem_rdata_source_valid, mem_rdata_source_ready, mem_rdata_valid, mem_rdata_ready;
  mem_rdata_t [PORTS-1:0] mem_rdata_source, mem_rdata;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    mac #(.PORT(port)) u_mac (
      .clk_core, .rst_core(unit_rst[RESET_MAC + port]), .clk_tx(clk_mem), .rst_tx(rst_mem),
      .clk_rx(clk_rx[port]), .rst_rx(rst_rx[port]), .clk_osc,
      .core_notice(reset_notice[1]), .mem_notice(reset_notice[2]), .rx_notice(reset_notice[4 + port]),
      .tx_valid(mac_tx_valid[port]), .tx_ready(mac_tx_ready[port]), .tx(mac_tx[port]),
      .rx_valid(mac_rx_source_valid[port]), .rx_ready(mac_rx_source_ready[port]), .rx(mac_rx_source[port]),
      .rx_up(rx_up[port]), .station_mac(station_mac[port]),
      .gmii_txd(gmii_txd[port]), .gmii_tx_en(gmii_tx_en[port]), .gmii_tx_er(gmii_tx_er[port]),
      .gmii_rxd(gmii_rxd[port]), .gmii_rx_dv(gmii_rx_dv[port]), .gmii_rx_er(gmii_rx_er[port]),
      .reg_valid(slave_valid[1 + port]), .reg_req(bus_req[1 + port]),
      .reg_rsp_valid(slave_rsp_valid[1 + port]), .reg_rsp(slave_rsp[1 + port])
    );

    rx_parser #(.VARIANT(VARIANT), .PORT(port)) u_parser (
      .clk(clk_core), .rst(unit_rst[RESET_PARSER + port]), .station_mac(station_mac[port]),
      .frame_valid(mac_rx_valid[port]), .frame_ready(mac_rx_ready[port]), .frame(mac_rx[port]),
      .lookup_valid(lookup_source_valid[port]), .lookup_ready(lookup_source_ready[port]),
      .lookup_req(lookup_source[port]),
      .lookup_rsp_valid(lookup_rsp_valid[port]), .lookup_rsp(lookup_rsp[port]),
      .seg_valid(seg_source_valid[port]), .seg_ready(seg_source_ready[port]), .seg(seg_source[port]),
      .verdict_valid(verdict_valid[port]), .verdict(verdict[port]),
      .recv_valid(recv_source_valid[port]), .recv_ready(recv_source_ready[port]), .recv(recv_source[port]),
      .reg_valid(slave_valid[11 + port]), .reg_req(bus_req[11 + port]),
      .reg_rsp_valid(slave_rsp_valid[11 + port]), .reg_rsp(slave_rsp[11 + port])
    );

    seg_builder #(.VARIANT(VARIANT), .PORT(port)) u_builder (
      .clk(clk_core), .rst(unit_rst[RESET_BUILDER + port]), .station_mac(station_mac[port]),
      .payload_valid(payload_valid[port]), .payload_ready(payload_ready[port]), .payload(payload[port]),
      .info_valid(info_source_valid[port]), .info_ready(info_source_ready[port]), .info_conn(info_source[port]),
      .info_rsp_valid(info_rsp_valid[port]), .info_rsp(info_rsp[port]),
      .append_valid(append_source_valid[port]), .append_ready(append_source_ready[port]),
      .append_req(append_source[port]),
      .append_rsp_valid(append_rsp_valid[port]), .append_rsp(append_rsp[port]),
      .read_valid(read_source_valid[port]), .read_ready(read_source_ready[port]), .read_req(read_source[port]),
      .read_rsp_valid(read_rsp_valid[port]), .read_rsp(read_rsp[port]),
      .read_done_valid(read_done_source_valid[port]), .read_done_ready(read_done_source_ready[port]),
      .read_done_slot(read_done_source[port]),
      .mem_req_valid(mem_req_source_valid[port]), .mem_req_ready(mem_req_source_ready[port]),
      .mem_req(mem_req_source[port]),
      .mem_wdata_valid(mem_wdata_source_valid[port]), .mem_wdata_ready(mem_wdata_source_ready[port]),
      .mem_wdata(mem_wdata_source[port]),
      .mem_rdata_valid(mem_rdata_valid[port]), .mem_rdata_ready(mem_rdata_ready[port]), .mem_rdata(mem_rdata[port]),
      .store_valid(store_source_valid[port]), .store_ready(store_source_ready[port]), .store(store_source[port]),
      .tx_req_valid(tx_req_valid[port]), .tx_req_ready(tx_req_ready[port]), .tx_req(tx_req[port]),
      .tx_done_valid(tx_done_source_valid[port]), .tx_done_ready(tx_done_source_ready[port]),
      .tx_done(tx_done_source[port]),
      .frame_valid(mac_tx_source_valid[port]), .frame_ready(mac_tx_source_ready[port]), .frame(mac_tx_source[port]),
      .reg_valid(slave_valid[15 + port]), .reg_req(bus_req[15 + port]),
      .reg_rsp_valid(slave_rsp_valid[15 + port]), .reg_rsp(slave_rsp[15 + port])
    );

    // Event streams
    reg_hold #(.WIDTH($bits(lookup_req_t))) u_lookup_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(lookup_source_valid[port]), .in_ready(lookup_source_ready[port]), .in_data(lookup_source[port]),
      .out_valid(lookup_valid[port]), .out_ready(lookup_ready[port]), .out_data(lookup_req[port])
    );

    reg_hold #(.WIDTH(CONN_W)) u_info_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(info_source_valid[port]), .in_ready(info_source_ready[port]), .in_data(info_source[port]),
      .out_valid(info_valid[port]), .out_ready(info_ready[port]), .out_data(info_conn[port])
    );

    reg_hold #(.WIDTH($bits(seg_event_t))) u_seg_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(seg_source_valid[port]), .in_ready(seg_source_ready[port]), .in_data(seg_source[port]),
      .out_valid(seg_valid[port]), .out_ready(seg_ready[port]), .out_data(seg[port])
    );

    reg_hold #(.WIDTH($bits(store_event_t))) u_store_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(store_source_valid[port]), .in_ready(store_source_ready[port]), .in_data(store_source[port]),
      .out_valid(store_valid[port]), .out_ready(store_ready[port]), .out_data(store[port])
    );

    reg_hold #(.WIDTH($bits(tx_done_t))) u_tx_done_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(tx_done_source_valid[port]), .in_ready(tx_done_source_ready[port]), .in_data(tx_done_source[port]),
      .out_valid(tx_done_valid[port]), .out_ready(tx_done_ready[port]), .out_data(tx_done[port])
    );

    reg_hold #(.WIDTH($bits(append_req_t))) u_append_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(append_source_valid[port]), .in_ready(append_source_ready[port]), .in_data(append_source[port]),
      .out_valid(append_valid[port]), .out_ready(append_ready[port]), .out_data(append_req[port])
    );

    reg_hold #(.WIDTH($bits(read_req_t))) u_read_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(read_source_valid[port]), .in_ready(read_source_ready[port]), .in_data(read_source[port]),
      .out_valid(read_valid[port]), .out_ready(read_ready[port]), .out_data(read_req[port])
    );

    reg_hold #(.WIDTH(SLOT_W)) u_read_done_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(read_done_source_valid[port]), .in_ready(read_done_source_ready[port]),
      .in_data(read_done_source[port]),
      .out_valid(read_done_valid[port]), .out_ready(read_done_ready[port]), .out_data(read_done_slot[port])
    );

    // Word streams
    reg_forward #(.WIDTH($bits(word_t))) u_payload_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(payload_source_valid[port]), .in_ready(payload_source_ready[port]), .in_data(payload_source[port]),
      .out_valid(payload_valid[port]), .out_ready(payload_ready[port]), .out_data(payload[port])
    );

    reg_forward #(.WIDTH($bits(word_t))) u_recv_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(recv_source_valid[port]), .in_ready(recv_source_ready[port]), .in_data(recv_source[port]),
      .out_valid(recv_valid[port]), .out_ready(recv_ready[port]), .out_data(recv[port])
    );

    reg_forward #(.WIDTH($bits(word_t))) u_mac_tx_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(mac_tx_source_valid[port]), .in_ready(mac_tx_source_ready[port]), .in_data(mac_tx_source[port]),
      .out_valid(mac_tx_valid[port]), .out_ready(mac_tx_ready[port]), .out_data(mac_tx[port])
    );

    reg_forward #(.WIDTH($bits(word_t))) u_mac_rx_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(mac_rx_source_valid[port]), .in_ready(mac_rx_source_ready[port]), .in_data(mac_rx_source[port]),
      .out_valid(mac_rx_valid[port]), .out_ready(mac_rx_ready[port]), .out_data(mac_rx[port])
    );

    reg_hold #(.WIDTH($bits(tx_req_t))) u_tx_req_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(tx_req_source_valid[port]), .in_ready(tx_req_source_ready[port]), .in_data(tx_req_source[port]),
      .out_valid(tx_req_valid[port]), .out_ready(tx_req_ready[port]), .out_data(tx_req[port])
    );

    reg_hold #(.WIDTH($bits(mem_req_t))) u_mem_req_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(mem_req_source_valid[port]), .in_ready(mem_req_source_ready[port]), .in_data(mem_req_source[port]),
      .out_valid(mem_req_valid[port]), .out_ready(mem_req_ready[port]), .out_data(mem_req[port])
    );

    reg_slice #(.WIDTH(32)) u_mem_wdata_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(mem_wdata_source_valid[port]), .in_ready(mem_wdata_source_ready[port]),
      .in_data(mem_wdata_source[port]),
      .out_valid(mem_wdata_valid[port]), .out_ready(mem_wdata_ready[port]), .out_data(mem_wdata[port])
    );

    reg_slice #(.WIDTH($bits(mem_rdata_t))) u_mem_rdata_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(mem_rdata_source_valid[port]), .in_ready(mem_rdata_source_ready[port]),
      .in_data(mem_rdata_source[port]),
      .out_valid(mem_rdata_valid[port]), .out_ready(mem_rdata_ready[port]), .out_data(mem_rdata[port])
    );

    // Responses
    reg_pipe #(.WIDTH($bits(lookup_rsp_t))) u_lookup_rsp_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(lookup_rsp_source_valid[port]), .in_data(lookup_rsp_source[port]),
      .out_valid(lookup_rsp_valid[port]), .out_data(lookup_rsp[port])
    );

    reg_pipe #(.WIDTH($bits(conn_info_t))) u_info_rsp_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(info_rsp_source_valid[port]), .in_data(info_rsp_source[port]),
      .out_valid(info_rsp_valid[port]), .out_data(info_rsp[port])
    );

    reg_pipe #(.WIDTH($bits(seg_verdict_t))) u_verdict_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(verdict_source_valid[port]), .in_data(verdict_source[port]),
      .out_valid(verdict_valid[port]), .out_data(verdict[port])
    );

    reg_pipe #(.WIDTH($bits(alloc_rsp_t))) u_append_rsp_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(append_rsp_source_valid[port]), .in_data(append_rsp_source[port]),
      .out_valid(append_rsp_valid[port]), .out_data(append_rsp[port])
    );

    reg_pipe #(.WIDTH($bits(alloc_rsp_t))) u_read_rsp_stage (
      .clk(clk_core), .rst(unit_rst[RESET_STAGES + port]),
      .in_valid(read_rsp_source_valid[port]), .in_data(read_rsp_source[port]),
      .out_valid(read_rsp_valid[port]), .out_data(read_rsp[port])
    );
  end

  // CONNECTION TABLE
  logic              table_cmd_valid, table_cmd_ready, table_rsp_valid;
  table_cmd_t        table_cmd;
  table_rsp_t        table_rsp;
  logic              table_error_source_valid, table_error_source_ready, table_error_valid, table_error_ready;
  logic [CONN_W-1:0] table_error_source, table_error_conn;

  conn_table #(.VARIANT(VARIANT)) u_table (
    .clk(clk_core), .rst(unit_rst[RESET_TABLE]),
    .lookup_valid, .lookup_ready, .lookup_req,
    .lookup_rsp_valid(lookup_rsp_source_valid), .lookup_rsp(lookup_rsp_source),
    .info_valid, .info_ready, .info_conn,
    .info_rsp_valid(info_rsp_source_valid), .info_rsp(info_rsp_source),
    .cmd_valid(table_cmd_valid), .cmd_ready(table_cmd_ready), .cmd(table_cmd),
    .cmd_rsp_valid(table_rsp_valid), .cmd_rsp(table_rsp),
    .error_valid(table_error_source_valid), .error_ready(table_error_source_ready),
    .error_conn(table_error_source),
    .reg_valid(slave_valid[10]), .reg_req(bus_req[10]),
    .reg_rsp_valid(slave_rsp_valid[10]), .reg_rsp(slave_rsp[10])
  );

  reg_hold #(.WIDTH(CONN_W)) u_table_error_stage (
    .clk(clk_core), .rst(unit_rst[RESET_CONTROL]),
    .in_valid(table_error_source_valid), .in_ready(table_error_source_ready), .in_data(table_error_source),
    .out_valid(table_error_valid), .out_ready(table_error_ready), .out_data(table_error_conn)
  );

  // TRANSPORT CONTROL
  // Releases go straight to the allocator, because transport control sends the notice that
  // lets the host reuse the pages only once the allocator has taken the release.
  logic         [CHANNELS-1:0] release_valid, release_ready;
  release_req_t [CHANNELS-1:0] release_req;
  logic         [CHANNELS-1:0] chain_cmd_source_valid, chain_cmd_source_ready, chain_cmd_valid, chain_cmd_ready;
  chain_cmd_t   [CHANNELS-1:0] chain_cmd_source, chain_cmd;
  logic         [CHANNELS-1:0] chain_rsp_source_valid, chain_rsp_source_ready, chain_rsp_valid, chain_rsp_ready;
  chain_rsp_t   [CHANNELS-1:0] chain_rsp_source, chain_rsp;
  logic         [CHANNELS-1:0] alloc_error_source_valid, alloc_error_source_ready;
  logic         [CHANNELS-1:0] alloc_error_valid, alloc_error_ready;
  logic         [CHANNELS-1:0][CONN_W-1:0] alloc_error_source, alloc_error_conn;
  logic         [CHANNELS-1:0] refresh_lost_source, refresh_lost;

  tcp_control #(.VARIANT(VARIANT)) u_control (
    .clk(clk_core), .rst(unit_rst[RESET_CONTROL]),
    .desc_valid, .desc_ready, .desc,
    .cpl_valid(cpl_source_valid), .cpl_ready(cpl_source_ready), .cpl(cpl_source),
    .notice_valid(notice_source_valid), .notice_ready(notice_source_ready), .notice(notice_source),
    .table_cmd_valid, .table_cmd_ready, .table_cmd, .table_rsp_valid, .table_rsp,
    .table_error_valid, .table_error_ready, .table_error_conn,
    .seg_valid, .seg_ready, .seg,
    .verdict_valid(verdict_source_valid), .verdict(verdict_source),
    .store_valid, .store_ready, .store,
    .tx_req_valid(tx_req_source_valid), .tx_req_ready(tx_req_source_ready), .tx_req(tx_req_source),
    .tx_done_valid, .tx_done_ready, .tx_done,
    .release_valid, .release_ready, .release_req,
    .chain_cmd_valid(chain_cmd_source_valid), .chain_cmd_ready(chain_cmd_source_ready),
    .chain_cmd(chain_cmd_source),
    .chain_rsp_valid, .chain_rsp_ready, .chain_rsp,
    .alloc_error_valid, .alloc_error_ready, .alloc_error_conn,
    .refresh_lost,
    .reg_valid(slave_valid[9]), .reg_req(bus_req[9]),
    .reg_rsp_valid(slave_rsp_valid[9]), .reg_rsp(slave_rsp[9])
  );

  // SEND BUFFER CHANNELS
  // Channel c serves ports 2c and 2c + 1
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int P0 = 2 * channel;

    page_alloc #(.VARIANT(VARIANT)) u_alloc (
      .clk(clk_core), .rst(unit_rst[RESET_ALLOC + channel]),
      .append_valid(append_valid[P0 +: 2]), .append_ready(append_ready[P0 +: 2]),
      .append_req(append_req[P0 +: 2]),
      .append_rsp_valid(append_rsp_source_valid[P0 +: 2]), .append_rsp(append_rsp_source[P0 +: 2]),
      .read_valid(read_valid[P0 +: 2]), .read_ready(read_ready[P0 +: 2]), .read_req(read_req[P0 +: 2]),
      .read_rsp_valid(read_rsp_source_valid[P0 +: 2]), .read_rsp(read_rsp_source[P0 +: 2]),
      .read_done_valid(read_done_valid[P0 +: 2]), .read_done_ready(read_done_ready[P0 +: 2]),
      .read_done_slot(read_done_slot[P0 +: 2]),
      .release_valid(release_valid[channel]), .release_ready(release_ready[channel]),
      .release_req(release_req[channel]),
      .chain_cmd_valid(chain_cmd_valid[channel]), .chain_cmd_ready(chain_cmd_ready[channel]),
      .chain_cmd(chain_cmd[channel]),
      .chain_rsp_valid(chain_rsp_source_valid[channel]), .chain_rsp_ready(chain_rsp_source_ready[channel]),
      .chain_rsp(chain_rsp_source[channel]),
      .error_valid(alloc_error_source_valid[channel]), .error_ready(alloc_error_source_ready[channel]),
      .error_conn(alloc_error_source[channel]),
      .reg_valid(slave_valid[5 + channel]), .reg_req(bus_req[5 + channel]),
      .reg_rsp_valid(slave_rsp_valid[5 + channel]), .reg_rsp(slave_rsp[5 + channel])
    );

    reg_hold #(.WIDTH($bits(chain_cmd_t))) u_chain_cmd_stage (
      .clk(clk_core), .rst(unit_rst[RESET_CHANNEL + channel]),
      .in_valid(chain_cmd_source_valid[channel]), .in_ready(chain_cmd_source_ready[channel]),
      .in_data(chain_cmd_source[channel]),
      .out_valid(chain_cmd_valid[channel]), .out_ready(chain_cmd_ready[channel]), .out_data(chain_cmd[channel])
    );

    reg_hold #(.WIDTH(CONN_W)) u_alloc_error_stage (
      .clk(clk_core), .rst(unit_rst[RESET_CHANNEL + channel]),
      .in_valid(alloc_error_source_valid[channel]), .in_ready(alloc_error_source_ready[channel]),
      .in_data(alloc_error_source[channel]),
      .out_valid(alloc_error_valid[channel]), .out_ready(alloc_error_ready[channel]),
      .out_data(alloc_error_conn[channel])
    );

    // The outage flag is a level from the oscillator domain, already synchronized
    always_ff @(posedge clk_core) refresh_lost[channel] <= refresh_lost_source[channel];

    reg_hold #(.WIDTH($bits(chain_rsp_t))) u_chain_rsp_stage (
      .clk(clk_core), .rst(unit_rst[RESET_CHANNEL + channel]),
      .in_valid(chain_rsp_source_valid[channel]), .in_ready(chain_rsp_source_ready[channel]),
      .in_data(chain_rsp_source[channel]),
      .out_valid(chain_rsp_valid[channel]), .out_ready(chain_rsp_ready[channel]), .out_data(chain_rsp[channel])
    );

    sdram_channel #(.VARIANT(VARIANT)) u_sdram (
      .clk_core, .rst_core(unit_rst[RESET_SDRAM + channel]), .clk_mem, .rst_mem, .clk_osc, .rst_osc,
      .core_notice(reset_notice[1]), .mem_notice(reset_notice[2]),
      .req_valid(mem_req_valid[P0 +: 2]), .req_ready(mem_req_ready[P0 +: 2]), .req(mem_req[P0 +: 2]),
      .wdata_valid(mem_wdata_valid[P0 +: 2]), .wdata_ready(mem_wdata_ready[P0 +: 2]),
      .wdata(mem_wdata[P0 +: 2]),
      .rdata_valid(mem_rdata_source_valid[P0 +: 2]), .rdata_ready(mem_rdata_source_ready[P0 +: 2]),
      .rdata(mem_rdata_source[P0 +: 2]),
      .refresh_lost(refresh_lost_source[channel]),
      .reg_valid(slave_valid[7 + channel]), .reg_req(bus_req[7 + channel]),
      .reg_rsp_valid(slave_rsp_valid[7 + channel]), .reg_rsp(slave_rsp[7 + channel]),
      .sdram_cke(sdram_cke[channel]), .sdram_cs_n(sdram_cs_n[channel]),
      .sdram_ras_n(sdram_ras_n[channel]), .sdram_cas_n(sdram_cas_n[channel]),
      .sdram_we_n(sdram_we_n[channel]), .sdram_ba(sdram_ba[channel]), .sdram_a(sdram_a[channel]),
      .sdram_dqm(sdram_dqm[channel]), .sdram_dq_out(sdram_dq_out[channel]),
      .sdram_dq_oe(sdram_dq_oe[channel]), .sdram_dq_in(sdram_dq_in[channel])
    );
  end

endmodule
