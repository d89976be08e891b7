// Segment builder of one port: storage of host payload, MSS segments and retransmissions.
module seg_builder
  import toe_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,  // this port's own address

  // HOST PAYLOAD, frame_hdr_t then data
  input  logic  payload_valid,
  output logic  payload_ready,
  input  word_t payload,

  // CONNECTION CONSTANTS
  output logic              info_valid,
  input  logic              info_ready,
  output logic [CONN_W-1:0] info_conn,
  input  logic              info_rsp_valid,
  input  conn_info_t        info_rsp,

  // PAGE ALLOCATOR
  output logic              append_valid,
  input  logic              append_ready,
  output append_req_t       append_req,
  input  logic              append_rsp_valid,
  input  alloc_rsp_t        append_rsp,
  output logic              read_valid,
  input  logic              read_ready,
  output read_req_t         read_req,
  input  logic              read_rsp_valid,
  input  alloc_rsp_t        read_rsp,
  output logic              read_done_valid,
  input  logic              read_done_ready,
  output logic [SLOT_W-1:0] read_done_slot,

  // SDRAM
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output mem_req_t    mem_req,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [31:0] mem_wdata,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_ready,
  input  mem_rdata_t  mem_rdata,

  // TRANSPORT CONTROL
  output logic         store_valid,
  input  logic         store_ready,
  output store_event_t store,
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  tx_req_t      tx_req,
  output logic         tx_done_valid,
  input  logic         tx_done_ready,
  output tx_done_t     tx_done,

  // MAC TRANSMIT, Ethernet frame without FCS
  output logic  frame_valid,
  input  logic  frame_ready,
  output word_t frame,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  import seg_pkg::*;

  // FRAME BUFFERS
  logic                info_pending, mem_req_pending, send_frame_valid;
  logic [BUFFER_W-1:0] ingest_write_buffer, request_write_buffer;
  logic                ingest_write, request_write;
  logic [8:0]          ingest_write_addr, request_write_addr;
  logic [31:0]         ingest_write_data, request_write_data;
  logic                commit_reading;
  logic [BUFFER_W-1:0] commit_buffer, send_buffer;
  logic [8:0]          commit_addr, send_addr;
  logic [31:0]         buffer_data [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic       from_request, to_commit;
    logic       write;
    logic [8:0] write_addr, read_addr;
    logic [31:0] write_data;

    // Writer and reader select
    // Every buffer reads each cycle. A reader takes the word exactly two cycles after it set the
    // address, so no read enable is needed, which keeps the fetch decisions off the RAM enables.
    assign from_request = request_write && request_write_buffer == BUFFER_W'(b);
    assign to_commit    = commit_reading && commit_buffer == BUFFER_W'(b);
    assign write      = from_request || (ingest_write && ingest_write_buffer == BUFFER_W'(b));
    assign write_addr = from_request ? request_write_addr : ingest_write_addr;
    assign write_data = from_request ? request_write_data : ingest_write_data;
    assign read_addr  = to_commit ? commit_addr : send_addr;

    ram_sdp #(.WIDTH(32), .DEPTH(BUFFER_WORDS), .OUTPUT_REG(1)) u_ram (
      .clk        (clk),
      .write      (write),
      .write_addr (write_addr),
      .write_data (write_data),
      .read       (1'b1),
      .read_addr  (read_addr),
      .read_data  (buffer_data[b])
    );
  end

  // BUFFER POOL
  // Host frames may hold at most three buffers, so a read request always finds one once the
  // sender has finished with it. Without this, frames waiting for their answer could fill the
  // pool while the answers queue behind a retransmission that needs a buffer.
  logic [BUFFERS-1:0]  buffer_free, ingest_owned;
  logic [BUFFER_W-1:0] lowest_free, highest_free;
  logic                ingest_room;
  logic                ingest_alloc_want, ingest_alloc_grant;
  logic                request_alloc_want, request_alloc_grant;
  logic [BUFFERS-1:0]  ingest_release;
  logic                send_release;
  logic [BUFFER_W-1:0] send_release_buffer;

  always_comb begin
    lowest_free  = '0;
    highest_free = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) if (buffer_free[b]) lowest_free = BUFFER_W'(b);
    for (int b = 0; b < BUFFERS; b++) if (buffer_free[b]) highest_free = BUFFER_W'(b);

    // The limit is one below the pool size, so it is reached when all buffers but one are held
    ingest_room = 1'b1;
    for (int b = 0; b < BUFFERS; b++)
      if ((ingest_owned | (BUFFERS'(1) << b)) == '1) ingest_room = 1'b0;
  end

  assign request_alloc_grant = request_alloc_want && (buffer_free != '0);
  assign ingest_alloc_grant  = ingest_alloc_want && (buffer_free != '0) &&
                               ingest_room &&
                               !(request_alloc_grant && lowest_free == highest_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free  <= '1;
      ingest_owned <= '0;
    end else begin
      if (request_alloc_grant) buffer_free[highest_free] <= 1'b0;
      if (ingest_alloc_grant) begin
        buffer_free[lowest_free]  <= 1'b0;
        ingest_owned[lowest_free] <= 1'b1;
      end
      for (int b = 0; b < BUFFERS; b++)
        if (ingest_release[b] || (send_release && send_release_buffer == BUFFER_W'(b))) begin
          buffer_free[b]  <= 1'b1;
          ingest_owned[b] <= 1'b0;
        end
    end
  end

  // CONNECTION CONSTANTS
  // One lookup in flight, requests first
  logic              ingest_info_want, request_info_want;
  logic [CONN_W-1:0] ingest_info_conn, request_info_conn;
  logic              info_busy, info_owner, info_outstanding, info_answer;

  assign info_outstanding = info_busy || (info_pending && info_ready);
  assign info_answer      = info_rsp_valid && info_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_pending <= 1'b0;
      info_busy  <= 1'b0;
    end else begin
      if (!info_pending && !info_busy && (request_info_want || ingest_info_want)) begin
        info_pending <= 1'b1;
        info_owner <= request_info_want;
        info_conn  <= request_info_want ? request_info_conn : ingest_info_conn;
      end
      if (info_pending && info_ready) begin
        info_pending <= 1'b0;
        info_busy  <= 1'b1;
      end
      if (info_answer) info_busy <= 1'b0;
    end
  end

  // SDRAM COMMANDS
  // Writes and reads take turns. The command is formed from the chosen extent, so both
  // engines share one extent_request. The choice is registered to keep the engines' wants
  // out of that path, and a grant also needs the chosen engine to want it still.
  localparam int PAGE_SHIFT = variant_page_shift(VARIANT);

  logic     write_want, write_pick, write_grant, read_cmd_want, read_cmd_grant;
  extent_t  write_extent, read_extent;
  logic     mem_owner_read, mem_turn_read, turn_read_next, mem_load, write_accepted;
  logic     request_reading;

  assign mem_load       = !mem_req_pending || mem_req_ready;
  assign write_grant    = mem_load && write_pick && write_want;
  assign read_cmd_grant = mem_load && !write_pick && read_cmd_want;
  assign write_accepted = mem_req_pending && mem_req_ready && !mem_owner_read;
  assign turn_read_next = write_grant || (mem_turn_read && !read_cmd_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_pending <= 1'b0;
      mem_turn_read   <= 1'b0;
      write_pick      <= 1'b0;
    end else begin
      if (mem_load) begin
        mem_req_pending <= write_grant || read_cmd_grant;
        if (write_grant || read_cmd_grant) begin
          mem_req        <= extent_request(write_pick ? write_extent : read_extent, write_pick,
                                           PAGE_SHIFT);
          mem_owner_read <= !write_pick;
          mem_turn_read  <= write_pick;
        end
      end

      write_pick <= write_want && (!read_cmd_want || !turn_read_next);
    end
  end

  // INGEST
  held_frame_t held;
  raw_frame_t  raw;
  logic        held_valid, held_ready, raw_valid, raw_ready;
  logic [1:0]  ingest_stale;
  logic        ingest_bad, store_refused;

  seg_ingest #(.VARIANT(VARIANT)) u_ingest (
    .clk                (clk),
    .rst                (rst),
    .payload_valid      (payload_valid),
    .payload_ready      (payload_ready),
    .payload            (payload),
    .alloc_want         (ingest_alloc_want),
    .alloc_grant        (ingest_alloc_grant),
    .alloc_buffer       (lowest_free),
    .release_mask       (ingest_release),
    .buffer_write       (ingest_write),
    .write_buffer       (ingest_write_buffer),
    .write_addr         (ingest_write_addr),
    .write_data         (ingest_write_data),
    .reading            (commit_reading),
    .read_buffer        (commit_buffer),
    .read_addr          (commit_addr),
    .read_data          (buffer_data[commit_buffer]),
    .info_want          (ingest_info_want),
    .info_conn          (ingest_info_conn),
    .info_done          (info_answer && !info_owner),
    .info               (info_rsp),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_req         (append_req),
    .append_rsp_valid   (append_rsp_valid),
    .append_rsp         (append_rsp),
    .hold_writes        (request_reading),
    .mem_want           (write_want),
    .mem_extent         (write_extent),
    .mem_grant          (write_grant),
    .mem_accepted       (write_accepted),
    .mem_accepted_words (mem_req.words),
    .mem_wdata_valid    (mem_wdata_valid),
    .mem_wdata_ready    (mem_wdata_ready),
    .mem_wdata          (mem_wdata),
    .store_valid        (store_valid),
    .store_ready        (store_ready),
    .store              (store),
    .held_valid         (held_valid),
    .held_ready         (held_ready),
    .held               (held),
    .raw_valid          (raw_valid),
    .raw_ready          (raw_ready),
    .raw                (raw),
    .stale_drops        (ingest_stale),
    .bad_drop           (ingest_bad),
    .store_refused      (store_refused)
  );

  // REQUESTS
  job_t        job;
  logic        job_valid, job_ready, header_write;
  logic [3:0]  header_addr;
  logic [31:0] header_data;
  logic request_stale, request_bad, read_refused, memory_error;

  seg_request #(.VARIANT(VARIANT)) u_request (
    .clk             (clk),
    .rst             (rst),
    .tx_req_valid    (tx_req_valid),
    .tx_req_ready    (tx_req_ready),
    .tx_req          (tx_req),
    .info_want       (request_info_want),
    .info_conn       (request_info_conn),
    .info_done       (info_answer && info_owner),
    .info            (info_rsp),
    .held_valid      (held_valid),
    .held_ready      (held_ready),
    .held            (held),
    .alloc_want      (request_alloc_want),
    .alloc_grant     (request_alloc_grant),
    .alloc_buffer    (highest_free),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_req        (read_req),
    .read_rsp_valid  (read_rsp_valid),
    .read_rsp        (read_rsp),
    .read_done_valid (read_done_valid),
    .read_done_ready (read_done_ready),
    .read_done_slot  (read_done_slot),
    .reading         (request_reading),
    .mem_want        (read_cmd_want),
    .mem_extent      (read_extent),
    .mem_grant       (read_cmd_grant),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata_ready (mem_rdata_ready),
    .mem_rdata       (mem_rdata),
    .buffer_write    (request_write),
    .write_buffer    (request_write_buffer),
    .write_addr      (request_write_addr),
    .write_data      (request_write_data),
    .header_write    (header_write),
    .header_addr     (header_addr),
    .header_data     (header_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .stale_drop      (request_stale),
    .bad_drop        (request_bad),
    .read_refused    (read_refused),
    .memory_error    (memory_error)
  );

  // SENDER
  logic segment_sent, retransmit_sent, raw_sent;

  seg_send u_send (
    .clk             (clk),
    .rst             (rst),
    .station_mac     (station_mac),
    .header_write    (header_write),
    .header_addr     (header_addr),
    .header_data     (header_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .raw_valid       (raw_valid),
    .raw_ready       (raw_ready),
    .raw             (raw),
    .read_buffer     (send_buffer),
    .read_addr       (send_addr),
    .read_data       (buffer_data[send_buffer]),
    .frame_valid     (send_frame_valid),
    .frame_ready     (frame_ready),
    .frame           (frame),
    .tx_done_valid   (tx_done_valid),
    .tx_done_ready   (tx_done_ready),
    .tx_done         (tx_done),
    .release_valid   (send_release),
    .release_buffer  (send_release_buffer),
    .segment_sent    (segment_sent),
    .retransmit_sent (retransmit_sent),
    .raw_sent        (raw_sent)
  );

  // REGISTERS
  // Counters live in LUT RAM with one shared adder. Events wait in small pending counts, and a
  // sweep adds them to one counter a cycle, so a counter lags its events by at most nine cycles.
  localparam int COUNTERS = 8;

  logic [1:0]  events [COUNTERS];
  logic [3:0]  pending [COUNTERS];  // an event source needs four cycles or more per event
  logic [31:0] counter [COUNTERS];
  logic [2:0]  sweep, counter_addr;
  logic        clearing, reg_read, reg_hit;
  logic [31:0] counter_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) events[i] <= '0;
    end else begin
      events[0] <= 2'(segment_sent);
      events[1] <= 2'(retransmit_sent);
      events[2] <= 2'(raw_sent);
      events[3] <= 2'(add_small(4'(ingest_stale), 2'(request_stale)));
      events[4] <= 2'(read_refused);
      events[5] <= 2'(memory_error);
      events[6] <= {ingest_bad && request_bad, ingest_bad != request_bad};
      events[7] <= 2'(store_refused);
    end
  end

  assign reg_hit       = !reg_req.write && reg_req.addr[7:5] == 3'd0 && reg_req.addr[1:0] == 2'd0;
  assign reg_read      = reg_valid && reg_hit;
  assign counter_addr  = reg_read ? reg_req.addr[4:2] : sweep;
  assign counter_value = counter[counter_addr];

  // Counter sweep
  // The pending count of the next counter swept is selected a cycle ahead into its own register,
  // which keeps the selection out of the path through the 32-bit adder. Both candidates, the
  // counter held by a register read and the one after it, come from flops, so the request
  // only picks one. Neither is the counter that the sweep clears in the same cycle.
  logic [2:0] sweep_next, sweep_after;
  logic [3:0] pending_next [COUNTERS];
  logic [3:0] sweep_pending;  // equals pending[sweep]
  logic [3:0] pending_held, pending_after;

  always_comb begin
    sweep_after   = sweep + 1'b1;
    sweep_next    = reg_read ? sweep : sweep_after;
    pending_held  = add_small(pending[sweep], events[sweep]);
    pending_after = add_small(pending[sweep_after], events[sweep_after]);
    for (int i = 0; i < COUNTERS; i++)
      pending_next[i] = add_small((!reg_read && !clearing && sweep == 3'(i)) ? 4'd0 : pending[i],
                                  events[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep         <= '0;
      sweep_pending <= '0;
      clearing      <= 1'b1;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      pending       <= pending_next;
      sweep         <= sweep_next;
      sweep_pending <= reg_read ? pending_held : pending_after;
      if (!reg_read && sweep == 3'(COUNTERS - 1)) clearing <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (reg_read ? pending_held : pending_after) != pending_next[sweep_next])
      $error("seg_builder pending count of the next counter differs from its selection");
`endif

  always_ff @(posedge clk)
    if (!reg_read) counter[sweep] <= clearing ? 32'h0 : counter_value + 32'(sweep_pending);

  // Only the low address byte is decoded here, the top level decodes the block base.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= reg_valid;
      if (reg_valid) begin
        reg_rsp.rdata <= (reg_hit && !clearing) ? counter_value : 32'h0;
        reg_rsp.error <= !reg_hit;
      end
    end
  end

  logic unused;
  assign unused = &{1'b0, reg_req.wdata, reg_req.addr[15:8]};

  // Valids are registers with a synchronous reset, so they are masked in the reset cycle
  // to keep every output low from the first edge of a reset
  assign info_valid    = info_pending && !rst;
  assign mem_req_valid = mem_req_pending && !rst;
  assign frame_valid   = send_frame_valid && !rst;

endmodule
