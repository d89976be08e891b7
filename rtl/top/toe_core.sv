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

  // REGISTER BUS
  localparam int SLAVES = 20;

  logic                  master_valid;
  reg_req_t              master_req;
  logic                  master_rsp_valid;
  reg_rsp_t              master_rsp;
  logic     [SLAVES-1:0] slave_valid;
  logic     [SLAVES-1:0] slave_rsp_valid;
  reg_rsp_t [SLAVES-1:0] slave_rsp;
  logic     [4:0]        slave_select;
  logic                  slave_hit;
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
  end

  // The host link answers its own registers at 0x6000 to 0x60FF, the top level the rest
  logic unmapped_valid;
  assign unmapped_valid = master_valid && !slave_hit && master_req.addr[15:8] != 8'h60;
  assign slave_valid = (master_valid && slave_hit) ? (SLAVES'(1) << slave_select) : '0;

  always_ff @(posedge clk_core) begin
    master_rsp_valid <= |slave_rsp_valid || unmapped_valid;
    master_rsp <= '{rdata: '0, error: unmapped_valid};
    for (int i = 0; i < SLAVES; i++)
      if (slave_rsp_valid[i]) master_rsp <= slave_rsp[i];
    if (rst_core) master_rsp_valid <= 1'b0;
  end

  // GLOBAL REGISTERS
  global_regs #(.VARIANT(VARIANT)) u_global (
    .clk(clk_core), .rst(rst_core),
    .reg_valid(slave_valid[0]), .reg_req(master_req),
    .reg_rsp_valid(slave_rsp_valid[0]), .reg_rsp(slave_rsp[0]),
    .pll_lock, .link_up, .rx_up,
    .soft_reset, .reload
  );

  assign mdio_reg_valid = slave_valid[19];
  assign mdio_reg_req = master_req;
  assign slave_rsp_valid[19] = mdio_reg_rsp_valid;
  assign slave_rsp[19] = mdio_reg_rsp;

  // HOST LINK
  logic  [PORTS-1:0] payload_valid, payload_ready;
  word_t [PORTS-1:0] payload;
  logic              desc_valid, desc_ready;
  desc_t             desc;
  logic  [PORTS-1:0] recv_valid, recv_ready;
  word_t [PORTS-1:0] recv;
  logic              notice_valid, notice_ready;
  notice_t           notice;
  logic              cpl_valid, cpl_ready;
  cpl_t              cpl;

  host_link u_link (
    .clk_core, .rst_core, .clk_osc, .rst_osc,
    .clk_link_eclk, .clk_link_eclk90, .link_pll_lock, .rst_link,
    .rx_clk_p(link_rx_clk_p), .rx_data_p(link_rx_data_p),
    .tx_clk_p(link_tx_clk_p), .tx_data_p(link_tx_data_p),
    .payload_valid, .payload_ready, .payload,
    .desc_valid, .desc_ready, .desc,
    .recv_valid, .recv_ready, .recv,
    .notice_valid, .notice_ready, .notice,
    .cpl_valid, .cpl_ready, .cpl,
    .reg_valid(master_valid), .reg_req(master_req),
    .reg_rsp_valid(master_rsp_valid), .reg_rsp(master_rsp),
    .link_up
  );

  // PER-PORT SIGNALS
  logic  [PORTS-1:0] mac_tx_valid, mac_tx_ready, mac_rx_valid, mac_rx_ready;
  word_t [PORTS-1:0] mac_tx, mac_rx;
  logic  [PORTS-1:0][47:0] station_mac;

  logic        [PORTS-1:0] lookup_valid, lookup_ready, lookup_rsp_valid;
  lookup_req_t [PORTS-1:0] lookup_req;
  lookup_rsp_t [PORTS-1:0] lookup_rsp;
  logic        [PORTS-1:0] info_valid, info_ready, info_rsp_valid;
  logic        [PORTS-1:0][CONN_W-1:0] info_conn;
  conn_info_t  [PORTS-1:0] info_rsp;

  logic         [PORTS-1:0] seg_valid, seg_ready, verdict_valid;
  seg_event_t   [PORTS-1:0] seg;
  seg_verdict_t [PORTS-1:0] verdict;
  logic         [PORTS-1:0] store_valid, store_ready, tx_req_valid, tx_req_ready, tx_done_valid, tx_done_ready;
  store_event_t [PORTS-1:0] store;
  tx_req_t      [PORTS-1:0] tx_req;
  tx_done_t     [PORTS-1:0] tx_done;

  logic        [PORTS-1:0] append_valid, append_ready, append_rsp_valid;
  append_req_t [PORTS-1:0] append_req;
  alloc_rsp_t  [PORTS-1:0] append_rsp;
  logic        [PORTS-1:0] read_valid, read_ready, read_rsp_valid;
  read_req_t   [PORTS-1:0] read_req;
  alloc_rsp_t  [PORTS-1:0] read_rsp;
  logic        [PORTS-1:0] read_done_valid, read_done_ready;
  logic        [PORTS-1:0][SLOT_W-1:0] read_done_slot;

  logic       [PORTS-1:0] mem_req_valid, mem_req_ready, mem_wdata_valid, mem_wdata_ready;
  logic       [PORTS-1:0] mem_rdata_valid, mem_rdata_ready;
  mem_req_t   [PORTS-1:0] mem_req;
  logic       [PORTS-1:0][31:0] mem_wdata;
  mem_rdata_t [PORTS-1:0] mem_rdata;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    mac #(.PORT(port)) u_mac (
      .clk_core, .rst_core, .clk_tx(clk_mem), .rst_tx(rst_mem),
      .clk_rx(clk_rx[port]), .rst_rx(rst_rx[port]), .clk_osc,
      .tx_valid(mac_tx_valid[port]), .tx_ready(mac_tx_ready[port]), .tx(mac_tx[port]),
      .rx_valid(mac_rx_valid[port]), .rx_ready(mac_rx_ready[port]), .rx(mac_rx[port]),
      .rx_up(rx_up[port]), .station_mac(station_mac[port]),
      .gmii_txd(gmii_txd[port]), .gmii_tx_en(gmii_tx_en[port]), .gmii_tx_er(gmii_tx_er[port]),
      .gmii_rxd(gmii_rxd[port]), .gmii_rx_dv(gmii_rx_dv[port]), .gmii_rx_er(gmii_rx_er[port]),
      .reg_valid(slave_valid[1 + port]), .reg_req(master_req),
      .reg_rsp_valid(slave_rsp_valid[1 + port]), .reg_rsp(slave_rsp[1 + port])
    );

    rx_parser #(.VARIANT(VARIANT), .PORT(port)) u_parser (
      .clk(clk_core), .rst(rst_core), .station_mac(station_mac[port]),
      .frame_valid(mac_rx_valid[port]), .frame_ready(mac_rx_ready[port]), .frame(mac_rx[port]),
      .lookup_valid(lookup_valid[port]), .lookup_ready(lookup_ready[port]), .lookup_req(lookup_req[port]),
      .lookup_rsp_valid(lookup_rsp_valid[port]), .lookup_rsp(lookup_rsp[port]),
      .seg_valid(seg_valid[port]), .seg_ready(seg_ready[port]), .seg(seg[port]),
      .verdict_valid(verdict_valid[port]), .verdict(verdict[port]),
      .recv_valid(recv_valid[port]), .recv_ready(recv_ready[port]), .recv(recv[port]),
      .reg_valid(slave_valid[11 + port]), .reg_req(master_req),
      .reg_rsp_valid(slave_rsp_valid[11 + port]), .reg_rsp(slave_rsp[11 + port])
    );

    seg_builder #(.VARIANT(VARIANT), .PORT(port)) u_builder (
      .clk(clk_core), .rst(rst_core), .station_mac(station_mac[port]),
      .payload_valid(payload_valid[port]), .payload_ready(payload_ready[port]), .payload(payload[port]),
      .info_valid(info_valid[port]), .info_ready(info_ready[port]), .info_conn(info_conn[port]),
      .info_rsp_valid(info_rsp_valid[port]), .info_rsp(info_rsp[port]),
      .append_valid(append_valid[port]), .append_ready(append_ready[port]), .append_req(append_req[port]),
      .append_rsp_valid(append_rsp_valid[port]), .append_rsp(append_rsp[port]),
      .read_valid(read_valid[port]), .read_ready(read_ready[port]), .read_req(read_req[port]),
      .read_rsp_valid(read_rsp_valid[port]), .read_rsp(read_rsp[port]),
      .read_done_valid(read_done_valid[port]), .read_done_ready(read_done_ready[port]),
      .read_done_slot(read_done_slot[port]),
      .mem_req_valid(mem_req_valid[port]), .mem_req_ready(mem_req_ready[port]), .mem_req(mem_req[port]),
      .mem_wdata_valid(mem_wdata_valid[port]), .mem_wdata_ready(mem_wdata_ready[port]), .mem_wdata(mem_wdata[port]),
      .mem_rdata_valid(mem_rdata_valid[port]), .mem_rdata_ready(mem_rdata_ready[port]), .mem_rdata(mem_rdata[port]),
      .store_valid(store_valid[port]), .store_ready(store_ready[port]), .store(store[port]),
      .tx_req_valid(tx_req_valid[port]), .tx_req_ready(tx_req_ready[port]), .tx_req(tx_req[port]),
      .tx_done_valid(tx_done_valid[port]), .tx_done_ready(tx_done_ready[port]), .tx_done(tx_done[port]),
      .frame_valid(mac_tx_valid[port]), .frame_ready(mac_tx_ready[port]), .frame(mac_tx[port]),
      .reg_valid(slave_valid[15 + port]), .reg_req(master_req),
      .reg_rsp_valid(slave_rsp_valid[15 + port]), .reg_rsp(slave_rsp[15 + port])
    );
  end

  // CONNECTION TABLE
  logic              table_cmd_valid, table_cmd_ready, table_rsp_valid;
  table_cmd_t        table_cmd;
  table_rsp_t        table_rsp;
  logic              table_error_valid, table_error_ready;
  logic [CONN_W-1:0] table_error_conn;

  conn_table #(.VARIANT(VARIANT)) u_table (
    .clk(clk_core), .rst(rst_core),
    .lookup_valid, .lookup_ready, .lookup_req, .lookup_rsp_valid, .lookup_rsp,
    .info_valid, .info_ready, .info_conn, .info_rsp_valid, .info_rsp,
    .cmd_valid(table_cmd_valid), .cmd_ready(table_cmd_ready), .cmd(table_cmd),
    .cmd_rsp_valid(table_rsp_valid), .cmd_rsp(table_rsp),
    .error_valid(table_error_valid), .error_ready(table_error_ready), .error_conn(table_error_conn),
    .reg_valid(slave_valid[10]), .reg_req(master_req),
    .reg_rsp_valid(slave_rsp_valid[10]), .reg_rsp(slave_rsp[10])
  );

  // TRANSPORT CONTROL
  logic         [CHANNELS-1:0] release_valid, release_ready;
  release_req_t [CHANNELS-1:0] release_req;
  logic         [CHANNELS-1:0] chain_cmd_valid, chain_cmd_ready, chain_rsp_valid, chain_rsp_ready;
  chain_cmd_t   [CHANNELS-1:0] chain_cmd;
  chain_rsp_t   [CHANNELS-1:0] chain_rsp;
  logic         [CHANNELS-1:0] alloc_error_valid, alloc_error_ready;
  logic         [CHANNELS-1:0][CONN_W-1:0] alloc_error_conn;
  logic         [CHANNELS-1:0] refresh_lost;

  tcp_control #(.VARIANT(VARIANT)) u_control (
    .clk(clk_core), .rst(rst_core),
    .desc_valid, .desc_ready, .desc,
    .cpl_valid, .cpl_ready, .cpl,
    .notice_valid, .notice_ready, .notice,
    .table_cmd_valid, .table_cmd_ready, .table_cmd, .table_rsp_valid, .table_rsp,
    .table_error_valid, .table_error_ready, .table_error_conn,
    .seg_valid, .seg_ready, .seg, .verdict_valid, .verdict,
    .store_valid, .store_ready, .store,
    .tx_req_valid, .tx_req_ready, .tx_req,
    .tx_done_valid, .tx_done_ready, .tx_done,
    .release_valid, .release_ready, .release_req,
    .chain_cmd_valid, .chain_cmd_ready, .chain_cmd,
    .chain_rsp_valid, .chain_rsp_ready, .chain_rsp,
    .alloc_error_valid, .alloc_error_ready, .alloc_error_conn,
    .refresh_lost,
    .reg_valid(slave_valid[9]), .reg_req(master_req),
    .reg_rsp_valid(slave_rsp_valid[9]), .reg_rsp(slave_rsp[9])
  );

  // SEND BUFFER CHANNELS
  // Channel c serves ports 2c and 2c + 1
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int P0 = 2 * channel;

    page_alloc #(.VARIANT(VARIANT)) u_alloc (
      .clk(clk_core), .rst(rst_core),
      .append_valid(append_valid[P0 +: 2]), .append_ready(append_ready[P0 +: 2]),
      .append_req(append_req[P0 +: 2]),
      .append_rsp_valid(append_rsp_valid[P0 +: 2]), .append_rsp(append_rsp[P0 +: 2]),
      .read_valid(read_valid[P0 +: 2]), .read_ready(read_ready[P0 +: 2]), .read_req(read_req[P0 +: 2]),
      .read_rsp_valid(read_rsp_valid[P0 +: 2]), .read_rsp(read_rsp[P0 +: 2]),
      .read_done_valid(read_done_valid[P0 +: 2]), .read_done_ready(read_done_ready[P0 +: 2]),
      .read_done_slot(read_done_slot[P0 +: 2]),
      .release_valid(release_valid[channel]), .release_ready(release_ready[channel]),
      .release_req(release_req[channel]),
      .chain_cmd_valid(chain_cmd_valid[channel]), .chain_cmd_ready(chain_cmd_ready[channel]),
      .chain_cmd(chain_cmd[channel]),
      .chain_rsp_valid(chain_rsp_valid[channel]), .chain_rsp_ready(chain_rsp_ready[channel]),
      .chain_rsp(chain_rsp[channel]),
      .error_valid(alloc_error_valid[channel]), .error_ready(alloc_error_ready[channel]),
      .error_conn(alloc_error_conn[channel]),
      .reg_valid(slave_valid[5 + channel]), .reg_req(master_req),
      .reg_rsp_valid(slave_rsp_valid[5 + channel]), .reg_rsp(slave_rsp[5 + channel])
    );

    sdram_channel #(.VARIANT(VARIANT)) u_sdram (
      .clk_core, .rst_core, .clk_mem, .rst_mem, .clk_osc, .rst_osc,
      .req_valid(mem_req_valid[P0 +: 2]), .req_ready(mem_req_ready[P0 +: 2]), .req(mem_req[P0 +: 2]),
      .wdata_valid(mem_wdata_valid[P0 +: 2]), .wdata_ready(mem_wdata_ready[P0 +: 2]),
      .wdata(mem_wdata[P0 +: 2]),
      .rdata_valid(mem_rdata_valid[P0 +: 2]), .rdata_ready(mem_rdata_ready[P0 +: 2]),
      .rdata(mem_rdata[P0 +: 2]),
      .refresh_lost(refresh_lost[channel]),
      .reg_valid(slave_valid[7 + channel]), .reg_req(master_req),
      .reg_rsp_valid(slave_rsp_valid[7 + channel]), .reg_rsp(slave_rsp[7 + channel]),
      .sdram_cke(sdram_cke[channel]), .sdram_cs_n(sdram_cs_n[channel]),
      .sdram_ras_n(sdram_ras_n[channel]), .sdram_cas_n(sdram_cas_n[channel]),
      .sdram_we_n(sdram_we_n[channel]), .sdram_ba(sdram_ba[channel]), .sdram_a(sdram_a[channel]),
      .sdram_dqm(sdram_dqm[channel]), .sdram_dq_out(sdram_dq_out[channel]),
      .sdram_dq_oe(sdram_dq_oe[channel]), .sdram_dq_in(sdram_dq_in[channel])
    );
  end

endmodule
