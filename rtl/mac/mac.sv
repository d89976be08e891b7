// Gigabit MAC of one port on the GMII side of the RGMII cells.
module mac
  import toe_pkg::*;
  import mac_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_tx,   // mem clock, 125 MHz
  input  logic rst_tx,
  input  logic clk_rx,   // PHY receive clock
  input  logic rst_rx,   // board and soft reset, before the clock watchdog
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk_osc,  // the watchdog runs on clk_core
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic core_notice,  // osc domain, before rst_core
  input  logic mem_notice,   // osc domain, before rst_tx
  input  logic rx_notice,    // osc domain, before rst_rx

  // TRANSMIT, core domain, Ethernet frame without FCS
  input  logic  tx_valid,
  output logic  tx_ready,
  input  word_t tx,

  // RECEIVE, core domain, FCS removed, error on a bad frame
  output logic  rx_valid,
  input  logic  rx_ready,
  output word_t rx,
  output logic  rx_up,  // core domain, receive clock present
  output logic [47:0] station_mac,  // core domain, from the register block

  // GMII SIDE
  output logic [7:0] gmii_txd,
  output logic       gmii_tx_en,
  output logic       gmii_tx_er,
  input  logic [7:0] gmii_rxd,
  input  logic       gmii_rx_dv,
  input  logic       gmii_rx_er,

  // REGISTERS, core domain
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  localparam int WATCHDOG_SILENCE = 32;    // core cycles without a heartbeat edge
  localparam int WATCHDOG_SETTLE  = 1024;  // core cycles of steady clock before rx_up
  localparam word_t TERMINATOR = {32'h0, 2'd0, 1'b1, 1'b1};  // last and error set

  // RESETS
  // Each FIFO side takes its own domain's reset and empties itself when the far side resets.
  // Logic that keeps running holds its side off from the far reset's notice, so it never
  // reads a flag while the far pointer jumps.
  // verilator lint_off SYNCASYNCNET
  logic tx_reset, rx_reset, rx_down;  // also sampled by the far side's FIFO synchronizer
  // verilator lint_on SYNCASYNCNET
  logic tx_hold, tx_count_reset, mem_hold;
  logic rx_hold, rx_count_reset, rx_far_hold, rx_down_seen;

  far_reset u_core_reset_tx (
    .clk(clk_tx), .rst(rst_tx), .far_notice(core_notice), .far_reset(rst_core),
    .flush(tx_reset), .hold(tx_hold)
  );
  // verilator lint_off PINCONNECTEMPTY
  far_reset u_mem_reset_core (
    .clk(clk_core), .rst(rst_core), .far_notice(mem_notice), .far_reset(rst_tx),
    .flush(), .hold(mem_hold)
  );
  // verilator lint_on PINCONNECTEMPTY
  reset_sync u_tx_count_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(tx_count_reset));

  // The rx side takes rx_down through a synchronizer on its own clock, so a core reset or a
  // lost RXC never clears an rx flop between its clock edges. While RXC is stopped the write
  // pointer keeps its value, which is safe because rx_down holds the core side in reset until
  // RXC has run for 11.4 us, long after the rx side has seen it.
  // verilator lint_off PINCONNECTEMPTY
  far_reset u_rx_reset_core (
    .clk(clk_core), .rst(rst_core), .far_notice(rx_notice), .far_reset(rst_rx),
    .flush(), .hold(rx_far_hold)
  );
  far_reset u_rx_down_rx (
    .clk(clk_rx), .rst(rst_rx), .far_notice(1'b0), .far_reset(rx_down),
    .flush(rx_down_seen), .hold()
  );
  // verilator lint_on PINCONNECTEMPTY
  reset_sync u_rx_reset       (.clk(clk_rx), .rst_in(rst_rx || rx_down_seen), .rst_out(rx_reset));
  reset_sync u_rx_count_reset (.clk(clk_rx), .rst_in(rst_rx),                 .rst_out(rx_count_reset));

  assign rx_hold = rx_far_hold || rx_down;

  // RECEIVE CLOCK WATCHDOG
  localparam int SILENCE_W = $clog2(WATCHDOG_SILENCE) + 1;

  logic [2:0]                         heartbeat;  // bit 2 toggles every four RXC cycles
  logic                               heartbeat_sync, heartbeat_last;
  logic [SILENCE_W-1:0]               silence;
  logic [$clog2(WATCHDOG_SETTLE)-1:0] settle;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) heartbeat <= '0;
    else heartbeat <= heartbeat + 1'b1;

  sync_level u_heartbeat_sync (
    .clk(clk_core), .rst(rst_core), .in(heartbeat[2]), .out(heartbeat_sync)
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      heartbeat_last <= 1'b0;
      silence        <= '0;
      settle         <= '0;
      rx_down        <= 1'b1;
    end else begin
      heartbeat_last <= heartbeat_sync;
      if (heartbeat_sync != heartbeat_last) silence <= '0;
      else if (silence != SILENCE_W'(WATCHDOG_SILENCE)) silence <= silence + 1'b1;

      if (silence == SILENCE_W'(WATCHDOG_SILENCE)) begin
        rx_down <= 1'b1;
        settle  <= '0;
      end else if (rx_down) begin
        settle <= settle + 1'b1;
        if (settle == '1) rx_down <= 1'b0;
      end
    end

  assign rx_up = !rx_down;

  // Fill levels and update strobes of the FIFOs and value crossings are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // TRANSMIT, CORE SIDE
  logic        tx_open, tx_dropping;
  logic [8:0]  tx_words;
  logic        tx_take;
  word_t       tx_word;
  logic        data_write_ready, token_write_ready;

  assign tx_ready = !mem_hold && (tx_dropping || (data_write_ready && token_write_ready));
  assign tx_take  = tx_valid && tx_ready && !tx_dropping;

  // A frame longer than the FIFO could ever release is cut and sent as discarded. Its
  // data never reaches the wire, so only the flags of the cut word change.
  always_comb begin
    tx_word = tx;
    if (tx_words == 9'(MAX_FRAME_WORDS)) begin
      tx_word.last  = 1'b1;
      tx_word.error = tx.error || !tx.last;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      tx_open     <= 1'b0;
      tx_dropping <= 1'b0;
      tx_words    <= '0;
    end else if (mem_hold) begin
      if (tx_open) tx_dropping <= 1'b1;
      tx_open  <= 1'b0;
      tx_words <= '0;
    end else if (tx_valid && tx_ready) begin
      if (tx_dropping) begin
        if (tx.last) tx_dropping <= 1'b0;
      end else begin
        tx_open  <= !tx_word.last;
        tx_words <= tx_word.last ? '0 : tx_words + 1'b1;
        if (tx_word.last && !tx.last) tx_dropping <= 1'b1;
      end
    end

  logic  tx_word_valid, tx_word_ready, tx_token_valid, tx_token_ready, tx_token_discard;
  word_t tx_fifo_word;

  async_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(9)) u_tx_fifo (
    .write_clk(clk_core), .write_rst(rst_core),
    .write_valid(tx_take), .write_ready(data_write_ready), .write_data(tx_word),
    .write_used(),
    .read_clk(clk_tx), .read_rst(tx_reset),
    .read_valid(tx_word_valid), .read_ready(tx_word_ready), .read_data(tx_fifo_word)
  );

  // The token is written with the last word, so the whole frame is visible before its token
  async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) u_tx_tokens (
    .write_clk(clk_core), .write_rst(rst_core),
    .write_valid(tx_take && tx_word.last), .write_ready(token_write_ready),
    .write_data(tx_word.error), .write_used(),
    .read_clk(clk_tx), .read_rst(tx_reset),
    .read_valid(tx_token_valid), .read_ready(tx_token_ready), .read_data(tx_token_discard)
  );

  // TRANSMIT, WIRE SIDE
  logic        tx_frame_done, tx_frame_discard;
  logic [10:0] tx_frame_bytes;
  logic        tx_token_take;

  // A frame starts only from its token, and all its words are in the FIFO by then, so holding
  // the start alone lets the frame on the wire finish
  assign tx_token_ready = tx_token_take;

  mac_tx u_tx (
    .clk(clk_tx), .rst(tx_reset),
    .token_valid(tx_token_valid), .token_ready(tx_token_take), .token_discard(tx_token_discard),
    .hold(tx_hold),
    .fifo_valid(tx_word_valid), .fifo_ready(tx_word_ready), .fifo_word(tx_fifo_word),
    .gmii_txd, .gmii_tx_en,
    .frame_done(tx_frame_done), .frame_bytes(tx_frame_bytes), .frame_discard(tx_frame_discard)
  );

  assign gmii_tx_er = 1'b0;

  // TRANSMIT COUNTERS
  logic        tx_copy_valid, tx_copy_ready;
  logic [1:0]  tx_copy_index;
  logic [31:0] tx_copy_value;

  mac_counters #(.COUNTERS(3), .BYTES_INDEX(1)) u_tx_counts (
    .source_clk(clk_tx), .source_rst(tx_count_reset),
    .increment({tx_frame_discard, 1'b0, tx_frame_done}),
    .bytes(tx_frame_bytes),
    .core_clk(clk_core), .core_rst(rst_core),
    .copy_valid(tx_copy_valid), .copy_ready(tx_copy_ready),
    .copy_index(tx_copy_index), .copy_value(tx_copy_value)
  );

  // RECEIVE, WIRE SIDE
  logic        rx_write_valid, rx_write_ready;
  word_t       rx_write_data;
  logic        rx_outcome_valid;
  rx_outcome_e rx_outcome;
  logic [10:0] rx_outcome_bytes;

  mac_rx u_rx (
    .clk(clk_rx), .rst(rx_reset),
    .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .write_valid(rx_write_valid), .write_ready(rx_write_ready), .write_data(rx_write_data),
    .outcome_valid(rx_outcome_valid), .outcome(rx_outcome), .outcome_bytes(rx_outcome_bytes)
  );

  logic  rx_fifo_valid, rx_fifo_ready;
  word_t rx_fifo_word;

  async_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(9)) u_rx_fifo (
    .write_clk(clk_rx), .write_rst(rx_reset),
    .write_valid(rx_write_valid), .write_ready(rx_write_ready), .write_data(rx_write_data),
    .write_used(),
    .read_clk(clk_core), .read_rst(rx_down),
    .read_valid(rx_fifo_valid), .read_ready(rx_fifo_ready), .read_data(rx_fifo_word)
  );

  // RECEIVE COUNTERS
  logic [RX_COUNTERS-1:0] rx_increment;
  logic                   rx_copy_valid;
  logic [2:0]             rx_copy_index;
  logic [31:0]            rx_copy_value;

  always_comb
    for (int i = 0; i < RX_COUNTERS; i++)
      rx_increment[i] = rx_outcome_valid && rx_outcome == rx_outcome_e'(i);

  mac_counters #(.COUNTERS(RX_COUNTERS), .BYTES_INDEX(RX_BYTES_COUNTER)) u_rx_counts (
    .source_clk(clk_rx), .source_rst(rx_count_reset),
    .increment(rx_increment),
    .bytes(rx_outcome_bytes),
    .core_clk(clk_core), .core_rst(rst_core),
    .copy_valid(rx_copy_valid), .copy_ready(1'b1),
    .copy_index(rx_copy_index), .copy_value(rx_copy_value)
  );

  // COUNTER COPIES
  // Receive counters take entries 0 to 7 and transmit counters 8 to 10. A copy reads zero
  // until its first update after a core reset.
  logic [31:0] counter_copy [16];
  logic [15:0] copy_written;
  logic [3:0]  copy_address, read_address;
  logic [7:0]  offset;

  assign offset = reg_req.addr[7:0];

  assign tx_copy_ready = !rx_copy_valid;
  assign copy_address  = rx_copy_valid ? {1'b0, rx_copy_index} : {2'b10, tx_copy_index};
  assign read_address  = offset[6] ? {2'b10, offset[3:2]} : {1'b0, offset[4:2]};

  always_ff @(posedge clk_core)
    if (rx_copy_valid || tx_copy_valid) counter_copy[copy_address] <= rx_copy_valid ? rx_copy_value
                                                                                    : tx_copy_value;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) copy_written <= '0;
    else if (rx_copy_valid || tx_copy_valid) copy_written[copy_address] <= 1'b1;

  // RECEIVE, CORE SIDE
  // A hold in the middle of a frame leaves the parser with an open frame, so it gets a
  // terminator word with the error flag before anything else.
  logic rx_open, rx_cut;

  assign rx_valid      = rx_cut || (rx_fifo_valid && !rx_hold);
  assign rx            = rx_cut ? TERMINATOR : rx_fifo_word;
  assign rx_fifo_ready = rx_ready && !rx_cut && !rx_hold;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_open <= 1'b0;
      rx_cut  <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      rx_open <= !rx.last;
      if (rx_cut) rx_cut <= 1'b0;
    end else if (rx_hold && rx_open) begin
      rx_open <= 1'b0;
      rx_cut  <= 1'b1;
    end

  // REGISTERS
  // Each source of the read data is gated by its own select, so the response is an
  // AND-OR of the sources rather than a multiplexer tree.
  logic [31:0] station_low;
  logic [15:0] station_high;
  logic        read, select_low, select_high, select_status, select_counter, offset_known;
  logic [31:0] read_data;

  assign station_mac = {station_high, station_low};

  always_comb begin
    offset_known = 1'b1;
    select_low = 1'b0;
    select_high = 1'b0;
    select_status = 1'b0;
    select_counter = 1'b0;
    case (offset)
      8'h00: select_low = 1'b1;
      8'h04: select_high = 1'b1;
      8'h08: select_status = 1'b1;
      8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h48:
             select_counter = 1'b1;
      default: offset_known = 1'b0;
    endcase
  end

  assign read      = !reg_req.write;
  assign read_data = ({32{read && select_low}} & station_low)
                   | {{16{1'b0}}, {16{read && select_high}} & station_high}
                   | {31'h0, read && select_status && rx_up}
                   | ({32{read && select_counter && copy_written[read_address]}}
                      & counter_copy[read_address]);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      station_low   <= '0;
      station_high  <= '0;
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      if (reg_valid) begin
        reg_rsp.rdata <= read_data;
        reg_rsp.error <= !offset_known || (reg_req.write && !select_low && !select_high);
        if (reg_req.write && select_low) station_low <= reg_req.wdata;
        if (reg_req.write && select_high) station_high <= reg_req.wdata[15:0];
      end
    end

endmodule
