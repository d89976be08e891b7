// Host-link layers and their clock crossings, without the I/O cells.
module link_engine
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_osc,
  input  logic rst_osc,
  input  logic rst_link,  // board and soft reset, released on clk_osc
  input  logic link_notice,  // osc domain, before rst_link

  // INBOUND WORDS
  input  logic        clk_lrx,
  input  logic        rst_lrx,  // gearing reset, asserted on every retrain
  input  logic [47:0] rx_word,
  output logic [11:0] delay_loadn,
  output logic [11:0] delay_move,
  output logic [11:0] delay_direction,
  input  logic [11:0] delay_limit,
  output logic        restart,  // osc domain, to the inbound gearing
  input  logic        rx_gearing_running,

  // OUTBOUND WORDS
  input  logic        clk_ltx,
  input  logic        rst_ltx,
  output logic [47:0] tx_word,

  // INBOUND, core domain
  output logic  [PORTS-1:0] payload_valid,
  input  logic  [PORTS-1:0] payload_ready,
  output word_t [PORTS-1:0] payload,
  output logic  desc_valid,
  input  logic  desc_ready,
  output desc_t desc,

  // OUTBOUND, core domain
  input  logic  [PORTS-1:0] recv_valid,
  output logic  [PORTS-1:0] recv_ready,
  input  word_t [PORTS-1:0] recv,
  input  logic    notice_valid,
  output logic    notice_ready,
  input  notice_t notice,
  input  logic    cpl_valid,
  output logic    cpl_ready,
  input  cpl_t    cpl,

  // REGISTER-BUS MASTER, core domain
  output logic     reg_valid,
  output reg_req_t reg_req,
  input  logic     reg_rsp_valid,
  input  reg_rsp_t reg_rsp,

  output logic link_up
);

  // COLD RESET
  // A core reset empties the core ends of the crossing buffers, so it cold-resets the link too.
  // The request is held on clk_osc until the link layers of both word clocks are in reset,
  // because either clock can be stopped when it comes. Each word domain takes the request
  // through its own synchronizer, so its link layer enters and leaves reset on its own clock
  // edges. The core side holds its ports off and keeps its ends of the buffers empty from the
  // notice until the request has been dropped.
  logic       core_reset_seen, cold_request, cold_ltx, link_hold;
  logic [1:0] cold_taken;  // ltx, lrx
  // verilator lint_off SYNCASYNCNET
  logic rst_lrx_link, rst_ltx_link, rst_core_link;  // also sampled by the buffers' far sides
  logic cold_lrx;  // also read by the training events
  // verilator lint_on SYNCASYNCNET

  sync_level #(.RESET_VALUE(1'b1)) u_core_reset_osc (
    .clk(clk_osc), .rst(rst_link), .in(rst_core), .out(core_reset_seen)
  );

  sync_level #(.WIDTH(2)) u_taken_osc (
    .clk(clk_osc), .rst(rst_link), .in({rst_ltx_link, rst_lrx_link}), .out(cold_taken)
  );

  always_ff @(posedge clk_osc or posedge rst_link)
    if (rst_link) cold_request <= 1'b1;
    else if (core_reset_seen) cold_request <= 1'b1;
    else if (&cold_taken) cold_request <= 1'b0;

  // The word-side synchronizers have no reset, because a retrain must not reset the link
  // layer. Their two stages are shorter than the three of reset_sync, so the request held
  // at power-up reaches each chain before the chain can release.
  sync_level u_cold_lrx (.clk(clk_lrx), .rst(1'b0), .in(cold_request), .out(cold_lrx));
  sync_level u_cold_ltx (.clk(clk_ltx), .rst(1'b0), .in(cold_request), .out(cold_ltx));

  reset_sync u_lrx_reset (.clk(clk_lrx), .rst_in(cold_lrx), .rst_out(rst_lrx_link));
  reset_sync u_ltx_reset (.clk(clk_ltx), .rst_in(cold_ltx), .rst_out(rst_ltx_link));

  far_reset u_link_reset_core (
    .clk(clk_core), .rst(rst_core), .far_notice(link_notice), .far_reset(cold_request),
    .flush(rst_core_link), .hold(link_hold)
  );

  // LOCK SUPERVISION
  logic [47:0] aligned_word;
  logic [7:0]  aligned_check;
  logic        locked, peer_training, peer_ready, lock_lost, training_started, heartbeat;
  logic        frame_good, frame_bad;

  link_supervisor u_supervisor (
    .clk(clk_osc), .rst(rst_osc || rst_link), .gearing_running(rx_gearing_running),
    .heartbeat, .lock_lost, .locked, .restart
  );

  // INBOUND PHYSICAL LAYER
  link_rx_phy u_rx_phy (
    .clk(clk_lrx), .rst(rst_lrx), .raw_word(rx_word),
    .delay_loadn, .delay_move, .delay_direction, .delay_limit,
    .word(aligned_word), .word_check(aligned_check), .locked, .peer_training, .peer_ready,
    .frame_good, .frame_bad, .lock_lost, .training_started, .heartbeat
  );

  // TRAINING EVENTS
  // The first training after power-up starts while the cold reset still holds the link layer,
  // so a training is owed until the link layer runs and counts it. The link layer counts it in
  // the cycle before the flag clears, four cycles after cold_lrx falls, which is one cycle after
  // the link layer's own release from the same flop.
  logic       training_owed;
  logic [3:0] running_seen;

  always_ff @(posedge clk_lrx or posedge rst_lrx)
    if (rst_lrx) running_seen <= '0;
    else running_seen <= cold_lrx ? '0 : {running_seen[2:0], 1'b1};

  always_ff @(posedge clk_lrx or posedge rst_lrx)
    if (rst_lrx) training_owed <= 1'b0;
    else if (training_started) training_owed <= 1'b1;
    else if (running_seen[3]) training_owed <= 1'b0;

  // INBOUND LINK LAYER
  logic  [VCS-1:0] in_write_valid;
  word_t [VCS-1:0] in_write_data;
  logic  [VCS-1:0][CREDIT_W-1:0] in_free;
  link_state_t     rx_state, tx_state;
  logic [RX_COUNTERS-1:0] rx_count_events;
  rx_counters_t    rx_counters_core;

  link_rx u_rx (
    .clk(clk_lrx), .rst(rst_lrx_link),
    .word(aligned_word), .word_check(aligned_check), .locked, .lock_lost, .training_started(training_owed && running_seen[3]),
    .frame_good, .frame_bad,
    .buffer_valid(in_write_valid), .buffer_data(in_write_data),
    .buffer_free(in_free),
    .state(rx_state), .count_events(rx_count_events)
  );

  // INBOUND BUFFERS
  logic  [VCS-1:0] in_read_valid, in_read_ready;
  word_t [VCS-1:0] in_read_data;

  // The link layer starts a frame only when all of it fits, so the buffers need no full flag
  for (genvar v = 0; v < VCS; v++) begin : g_inbound
    localparam int DEPTH_LOG2 = (v < PORTS) ? PAYLOAD_LOG2 : (v == VC_DESC) ? DESC_LOG2 : REG_LOG2;
    logic [DEPTH_LOG2:0] write_free;

    // verilator lint_off PINCONNECTEMPTY
    link_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(DEPTH_LOG2), .CHECKED(0), .MEASURED(1)) u_buffer (
      .write_clk(clk_lrx), .write_rst(rst_lrx_link),
      .write_valid(in_write_valid[v]), .write_ready(), .write_data(in_write_data[v]),
      .write_free, .write_room(),
      .read_clk(clk_core), .read_rst(rst_core_link),
      .read_valid(in_read_valid[v]), .read_ready(in_read_ready[v]), .read_data(in_read_data[v])
    );
    // verilator lint_on PINCONNECTEMPTY

    assign in_free[v] = CREDIT_W'(write_free);
  end

  // LINK STATE, lrx to ltx
  logic rx_locked_ltx, peer_training_ltx, peer_ready_ltx;

  // The state changes as one value under the handshake, never as a jumping Gray count. The
  // first value after a cold reset is the receiver's own, marked not valid, never a value
  // from the last session.
  link_handshake #(.WIDTH($bits(link_state_t))) u_state_crossing (
    .source_clk(clk_lrx), .source_rst(rst_lrx_link), .source_value(rx_state),
    .dest_clk(clk_ltx), .dest_rst(rst_ltx_link), .dest_value(tx_state)
  );

  // The sender and this synchronizer lie far from the gearing reset's synchronizer by the
  // pins, so they take the gearing reset through two registered copies, which the placer
  // can set along the way. The copies assert and release two cycles after rst_ltx. rst_ltx
  // asserts at once and holds for three clock edges after the clock runs, so the copies
  // assert while it still holds, even when the clock stopped with the gearing.
  logic rst_gearing_half, rst_gearing_ltx;

  reset_copy u_gearing_copy_1 (.clk(clk_ltx), .rst_in(rst_ltx), .rst_out(rst_gearing_half));
  reset_copy u_gearing_copy_2 (.clk(clk_ltx), .rst_in(rst_gearing_half), .rst_out(rst_gearing_ltx));

  sync_level #(.WIDTH(3)) u_status_ltx (
    .clk(clk_ltx), .rst(rst_gearing_ltx), .in({locked, peer_training, peer_ready}),
    .out({rx_locked_ltx, peer_training_ltx, peer_ready_ltx})
  );

  // OUTBOUND BUFFERS
  logic  [PORTS-1:0] recv_write_valid, length_write_valid, length_write_ready;
  word_t [PORTS-1:0] recv_write_data;
  recv_length_t [PORTS-1:0] length_write_data, out_length;
  logic  [PORTS-1:0] out_recv_valid, out_recv_ready, out_length_valid, out_length_ready;
  word_t [PORTS-1:0] out_recv;

  logic  [PORTS-1:0] recv_room;
  logic              cpl_room;

  for (genvar p = 0; p < PORTS; p++) begin : g_outbound
    // The block RAM output is slow, so it is registered once more before the frame assembler
    // verilator lint_off PINCONNECTEMPTY
    link_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(RECV_LOG2), .MEASURED(1), .STAGED(1)) u_buffer (
      .write_clk(clk_core), .write_rst(rst_core_link),
      .write_valid(recv_write_valid[p]), .write_ready(), .write_data(recv_write_data[p]),
      .write_free(), .write_room(recv_room[p]),
      .read_clk(clk_ltx), .read_rst(rst_ltx_link),
      .read_valid(out_recv_valid[p]), .read_ready(out_recv_ready[p]), .read_data(out_recv[p])
    );

    link_fifo #(.WIDTH($bits(recv_length_t)), .DEPTH_LOG2(4)) u_length (
      .write_clk(clk_core), .write_rst(rst_core_link),
      .write_valid(length_write_valid[p]), .write_ready(length_write_ready[p]),
      .write_data(length_write_data[p]),
      .write_free(), .write_room(),
      .read_clk(clk_ltx), .read_rst(rst_ltx_link),
      .read_valid(out_length_valid[p]), .read_ready(out_length_ready[p]), .read_data(out_length[p])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  logic    notice_out_valid, notice_out_ready, cpl_write_valid, cpl_out_valid, cpl_out_ready;
  notice_t notice_out;
  cpl_t    cpl_write_data, cpl_out;

  // verilator lint_off PINCONNECTEMPTY
  link_fifo #(.WIDTH($bits(notice_t)), .DEPTH_LOG2(4)) u_notice (
    .write_clk(clk_core), .write_rst(rst_core_link),
    .write_valid(notice_valid), .write_ready(notice_ready), .write_data(notice),
    .write_free(), .write_room(),
    .read_clk(clk_ltx), .read_rst(rst_ltx_link),
    .read_valid(notice_out_valid), .read_ready(notice_out_ready), .read_data(notice_out)
  );

  link_fifo #(.WIDTH($bits(cpl_t)), .DEPTH_LOG2(4), .MEASURED(1)) u_cpl (
    .write_clk(clk_core), .write_rst(rst_core_link),
    .write_valid(cpl_write_valid), .write_ready(), .write_data(cpl_write_data),
    .write_free(), .write_room(cpl_room),
    .read_clk(clk_ltx), .read_rst(rst_ltx_link),
    .read_valid(cpl_out_valid), .read_ready(cpl_out_ready), .read_data(cpl_out)
  );
  // verilator lint_on PINCONNECTEMPTY

  // OUTBOUND LINK LAYER
  logic         tx_operating, link_ready;
  tx_counters_t tx_counters, tx_counters_core;

  link_tx u_tx (
    .clk(clk_ltx), .rst(rst_ltx_link), .rst_gearing(rst_gearing_ltx),
    .rx_locked(rx_locked_ltx), .peer_training(peer_training_ltx), .peer_ready(peer_ready_ltx),
    .state(tx_state),
    .recv_valid(out_recv_valid), .recv_ready(out_recv_ready), .recv(out_recv),
    .recv_length_valid(out_length_valid), .recv_length_ready(out_length_ready), .recv_length(out_length),
    .notice_valid(notice_out_valid), .notice_ready(notice_out_ready), .notice(notice_out),
    .cpl_valid(cpl_out_valid), .cpl_ready(cpl_out_ready), .cpl(cpl_out),
    .tx_word, .operating(tx_operating), .counters(tx_counters)
  );

  always_ff @(posedge clk_ltx or posedge rst_ltx_link)
    if (rst_ltx_link) link_ready <= 1'b0;
    else link_ready <= tx_operating && tx_state.run && tx_state.resume_got;

  // COUNTERS AND STATUS, to core
  logic rx_locked_core, tx_operating_core;

  logic                           rx_copy_valid;
  logic [$clog2(RX_COUNTERS)-1:0] rx_copy_index;
  logic [31:0]                    rx_copy_value;

  link_counters #(.COUNTERS(RX_COUNTERS)) u_rx_counters (
    .clk(clk_lrx), .rst(rst_lrx_link), .increment(rx_count_events),
    .core_clk(clk_core), .core_rst(rst_core_link),
    .copy_valid(rx_copy_valid), .copy_index(rx_copy_index), .copy_value(rx_copy_value)
  );

  always_ff @(posedge clk_core or posedge rst_core_link)
    if (rst_core_link) rx_counters_core <= '0;
    else if (rx_copy_valid)
      case (rx_copy_index)
        3'(COUNT_FRAMES_IN):   rx_counters_core.frames_in   <= rx_copy_value;
        3'(COUNT_CRC_ERRORS):  rx_counters_core.crc_errors  <= rx_copy_value;
        3'(COUNT_NAKS):        rx_counters_core.naks        <= rx_copy_value;
        3'(COUNT_LOCK_LOSSES): rx_counters_core.lock_losses <= rx_copy_value;
        3'(COUNT_RETRAINS):    rx_counters_core.retrains    <= rx_copy_value;
        3'(COUNT_DROPS):       rx_counters_core.drops       <= rx_copy_value;
        default: ;
      endcase

  link_handshake #(.WIDTH($bits(tx_counters_t))) u_tx_counters (
    .source_clk(clk_ltx), .source_rst(rst_ltx_link), .source_value(tx_counters),
    .dest_clk(clk_core), .dest_rst(rst_core_link), .dest_value(tx_counters_core)
  );

  sync_level #(.WIDTH(3)) u_status_core (
    .clk(clk_core), .rst(rst_core_link), .in({link_ready, locked, tx_operating}),
    .out({link_up, rx_locked_core, tx_operating_core})
  );

  // CORE SIDE
  link_core u_core (
    .clk(clk_core), .rst(rst_core), .link_reset(link_hold),
    .buffer_valid(in_read_valid), .buffer_ready(in_read_ready), .buffer_data(in_read_data),
    .payload_valid, .payload_ready, .payload, .desc_valid, .desc_ready, .desc,
    .recv_valid, .recv_ready, .recv,
    .recv_write_valid, .recv_write_data, .recv_write_ready(recv_room), .length_write_valid, .length_write_ready, .length_write_data,
    .cpl_valid, .cpl_ready, .cpl, .cpl_write_valid, .cpl_write_ready(cpl_room), .cpl_write_data,
    .reg_valid, .reg_req, .reg_rsp_valid, .reg_rsp,
    .link_up, .rx_locked(rx_locked_core), .tx_operating(tx_operating_core),
    .rx_counters(rx_counters_core), .tx_counters(tx_counters_core)
  );

endmodule
