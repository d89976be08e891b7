// Receive parser of one port: checks, lookup, ACK events and delivery to the host.
module rx_parser
  import toe_pkg::*;
  import rx_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] station_mac,  // this port's own address

  // MAC RECEIVE, Ethernet frame without FCS, error set on a bad frame
  input  logic  frame_valid,
  output logic  frame_ready,
  input  word_t frame,

  // LOOKUP
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output lookup_req_t lookup_req,
  input  logic        lookup_rsp_valid,
  input  lookup_rsp_t lookup_rsp,

  // TRANSPORT CONTROL
  output logic         seg_valid,
  input  logic         seg_ready,
  output seg_event_t   seg,
  input  logic         verdict_valid,
  input  seg_verdict_t verdict,

  // DELIVERY TO THE HOST, frame_hdr_t then data
  output logic  recv_valid,
  input  logic  recv_ready,
  output word_t recv,

  // REGISTERS
  input  logic     reg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_req_t reg_req,  // read-only block, the top level decodes the base
  /* verilator lint_on UNUSEDSIGNAL */
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  // The parser never holds the MAC back
  assign frame_ready = !rst;

  // FRAME BUFFER
  logic [BUFFER_W:0]   release_ptr, write_ptr, buffer_used;
  logic [3:0]          in_flight;
  logic                admit_ok, admitted, refused;
  logic                buffer_write, buffer_read;
  logic [31:0]         buffer_write_data, buffer_read_data;
  logic [BUFFER_W-1:0] buffer_read_addr;

  assign buffer_used = write_ptr - release_ptr;

  // Admission is registered. It keeps one word in hand for the word written in the same
  // cycle and counts a frame admitted in that cycle, so it errs only towards refusing.
  always_ff @(posedge clk)
    if (rst) admit_ok <= 1'b1;
    else admit_ok <= buffer_used < (BUFFER_W + 1)'(BUFFER_WORDS - MAX_FRAME_WORDS)
                  && (in_flight < 4'(FRAMES_IN_FLIGHT - 1)
                      || (in_flight == 4'(FRAMES_IN_FLIGHT - 1) && !admitted));

  // Reads stay behind the frame being written, except the harmless read-ahead of the copy
  ram_sdp #(.WIDTH(32), .DEPTH(BUFFER_WORDS), .OUTPUT_REG(1)) u_buffer (
    .clk,
    .write(buffer_write), .write_addr(write_ptr[BUFFER_W-1:0]), .write_data(buffer_write_data),
    .read(buffer_read), .read_addr(buffer_read_addr), .read_data(buffer_read_data)
  );

  // INGEST
  logic     desc_write;
  rx_desc_t desc_in;

  rx_ingest #(.PORT(PORT)) u_ingest (
    .clk, .rst, .station_mac,
    .frame_valid(frame_valid && frame_ready), .frame,
    .admit_ok, .admitted, .refused,
    .buffer_write, .buffer_ptr(write_ptr), .buffer_data(buffer_write_data),
    .lookup_valid, .lookup_ready, .lookup_req,
    .desc_valid(desc_write), .desc(desc_in)
  );

  // QUEUES
  // Admission keeps at most FRAMES_IN_FLIGHT descriptors and lookup answers waiting, so the
  // write sides of these two FIFOs never find them full.
  logic        desc_valid, desc_take;
  rx_desc_t    desc;
  logic        answer_valid, answer_take;
  lookup_rsp_t answer;

  // Fill levels and full flags of the queues are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  fifo_sync #(.WIDTH($bits(rx_desc_t)), .DEPTH_LOG2(3)) u_descriptors (
    .clk, .rst,
    .write_valid(desc_write), .write_ready(), .write_data(desc_in),
    .read_valid(desc_valid), .read_ready(desc_take), .read_data(desc), .used()
  );

  fifo_sync #(.WIDTH($bits(lookup_rsp_t)), .DEPTH_LOG2(3)) u_answers (
    .clk, .rst,
    .write_valid(lookup_rsp_valid), .write_ready(), .write_data(lookup_rsp),
    .read_valid(answer_valid), .read_ready(answer_take), .read_data(answer), .used()
  );

  // Verdicts have no ready. At most eight actions and the copy's own frame can wait for one.
  logic         verdict_queued, verdict_take;
  seg_verdict_t verdict_queue;

  fifo_sync #(.WIDTH($bits(seg_verdict_t)), .DEPTH_LOG2(4)) u_verdicts (
    .clk, .rst,
    .write_valid(verdict_valid), .write_ready(), .write_data(verdict),
    .read_valid(verdict_queued), .read_ready(verdict_take), .read_data(verdict_queue), .used()
  );

  // DECIDE
  typedef enum logic [1:0] {
    TAKE,
    CLASSIFY,
    RESERVE,
    ISSUE
  } decide_e;

  decide_e             decide;
  /* verilator lint_off UNUSEDSIGNAL */
  rx_desc_t            frame_desc;  // its lookup flag is used at TAKE
  /* verilator lint_on UNUSEDSIGNAL */
  lookup_rsp_t         frame_answer;
  action_kind_e        kind;
  logic [DELIVERY_W:0] need, committed, free_words;
  logic                action_write, action_ready;
  rx_action_t          action_out;
  logic                count_offloaded, count_raw, count_checksum, count_filtered;
  logic                decide_room;
  logic                segment_room;  // the event keeps its payload and FIN

  assign desc_take   = decide == TAKE && desc_valid && (!desc.lookup || answer_valid);
  assign answer_take = desc_take && desc.lookup;

  assign action_write = decide == ISSUE && action_ready && (kind != ACTION_SEGMENT || seg_ready);
  assign seg_valid    = decide == ISSUE && action_ready && kind == ACTION_SEGMENT;

  // Free words are registered. A reservation is made at most every four cycles, so the
  // value seen at RESERVE already holds the previous one and lags only on released words.
  always_ff @(posedge clk)
    if (rst) free_words <= '0;
    else free_words <= (DELIVERY_W + 1)'(DELIVERY_WORDS) - committed;

  always_ff @(posedge clk)
    if (rst) begin
      decide         <= TAKE;
      frame_desc     <= '0;
      frame_answer   <= '0;
      kind           <= ACTION_DROP;
      need           <= '0;
      action_out     <= '0;
      count_raw      <= 1'b0;
      count_checksum <= 1'b0;
      count_filtered <= 1'b0;
      decide_room    <= 1'b0;
      segment_room   <= 1'b0;
    end else begin
      count_raw      <= 1'b0;
      count_checksum <= 1'b0;
      count_filtered <= 1'b0;
      decide_room    <= 1'b0;

      case (decide)
        TAKE:
          if (desc_take) begin
            frame_desc   <= desc;
            frame_answer <= desc.lookup ? answer : '0;
            decide       <= CLASSIFY;
          end

        CLASSIFY: begin
          decide <= RESERVE;
          kind   <= ACTION_DROP;
          need   <= '0;
          if (frame_desc.error) begin
            count_checksum <= 1'b1;
          end else if (frame_desc.filtered) begin
            count_filtered <= 1'b1;
          end else if (frame_desc.late) begin
            decide_room <= 1'b1;
          end else if (frame_desc.candidate && !(frame_desc.ip_good && frame_desc.tcp_good)) begin
            count_checksum <= 1'b1;
          end else if (frame_desc.candidate && frame_desc.options_ok && frame_answer.hit) begin
            kind <= ACTION_SEGMENT;
            if (frame_desc.payload_len != '0 || frame_desc.flags[0])
              need <= (DELIVERY_W + 1)'((frame_desc.payload_len + LEN_W'(3)) >> 2)
                    + (DELIVERY_W + 1)'(2);
          end else begin
            kind <= ACTION_RAW;
            need <= (DELIVERY_W + 1)'(frame_desc.words) + (DELIVERY_W + 1)'(2);
          end
        end

        // Delivery room is set aside before the event goes out, so bytes that tcp_control
        // accepts always reach the FIFO. Without room the event carries no payload and no FIN.
        RESERVE: begin
          decide     <= ISSUE;
          action_out.kind           <= kind;
          action_out.start          <= frame_desc.start;
          action_out.words          <= frame_desc.words;
          action_out.payload_offset <= 7'd34 + {1'b0, frame_desc.data_offset, 2'b00};
          action_out.len            <= frame_desc.payload_len;
          action_out.reserved       <= need;
          action_out.conn           <= frame_answer.conn;
          action_out.gen            <= frame_answer.gen;
          action_out.seq            <= frame_desc.seq;

          if (kind == ACTION_RAW) begin
            action_out.len <= LEN_W'({frame_desc.words, 2'b00} - 11'(frame_desc.empty));
            action_out.payload_offset <= '0;
            action_out.seq <= '0;
            if (need <= free_words) count_raw <= 1'b1;
            else begin
              action_out.kind     <= ACTION_DROP;
              action_out.reserved <= '0;
              decide_room         <= 1'b1;
            end
          end
          segment_room <= !(kind == ACTION_SEGMENT && need > free_words);
          if (kind == ACTION_SEGMENT && need > free_words) begin
            action_out.len      <= '0;
            action_out.reserved <= '0;
            decide_room         <= 1'b1;
          end
        end

        ISSUE:
          if (action_write) decide <= TAKE;
      endcase
    end

  assign count_offloaded = seg_valid && seg_ready;

  // The event is taken straight from the frame's registers, which hold still until TAKE
  assign seg.conn   = frame_answer.conn;
  assign seg.gen    = frame_answer.gen;
  assign seg.seq    = frame_desc.seq;
  assign seg.ack    = frame_desc.ack;
  assign seg.window = frame_desc.window;
  assign seg.flags  = {frame_desc.flags[5:1], frame_desc.flags[0] && segment_room};
  assign seg.len    = segment_room ? frame_desc.payload_len : '0;

  // IN FLIGHT AND RESERVATIONS
  logic                reserve_now;
  logic [DELIVERY_W:0] unreserve;
  logic                release_valid;
  logic [8:0]          release_words;

  assign reserve_now = decide == RESERVE && need <= free_words && kind != ACTION_DROP;

  always_ff @(posedge clk)
    if (rst) begin
      in_flight   <= '0;
      committed   <= '0;
      release_ptr <= '0;
    end else begin
      in_flight <= in_flight + 4'(admitted) - 4'(desc_take);
      committed <= committed + (reserve_now ? need : '0) - unreserve
                 - (DELIVERY_W + 1)'(recv_valid && recv_ready);
      if (release_valid) release_ptr <= release_ptr + (BUFFER_W + 1)'(release_words);
    end

  // ACTIONS
  logic       action_valid, action_take;
  rx_action_t action;

  fifo_sync #(.WIDTH($bits(rx_action_t)), .DEPTH_LOG2(3)) u_actions (
    .clk, .rst,
    .write_valid(action_write), .write_ready(action_ready), .write_data(action_out),
    .read_valid(action_valid), .read_ready(action_take), .read_data(action),
    .used()
  );

  // COPY
  logic             delivery_write, delivered;
  word_t            delivery_word;
  logic [LEN_W-1:0] delivered_bytes;

  rx_copy u_copy (
    .clk, .rst,
    .action_valid, .action_ready(action_take), .action,
    .verdict_valid(verdict_queued), .verdict_ready(verdict_take), .verdict(verdict_queue),
    .buffer_read, .buffer_addr(buffer_read_addr), .buffer_data(buffer_read_data),
    .delivery_write, .delivery_word,
    .release_valid, .release_words, .unreserve,
    .delivered, .delivered_bytes
  );

  rx_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(DELIVERY_W)) u_delivery (
    .clk, .rst,
    .write_valid(delivery_write), .write_data(delivery_word),
    .read_valid(recv_valid), .read_ready(recv_ready), .read_data(recv)
  );

  // COUNTERS
  // Counters live in LUT RAM with one shared adder. Events wait in pending counts, and a sweep
  // adds them to one counter a cycle. A register read takes the RAM port for its cycle, so a
  // counter lags its events by at most 12 cycles while reads come at most every other cycle.
  localparam int COUNTERS      = 6;
  localparam int ROOM_COUNTER  = 3;  // counts refusals and decide-stage drops
  localparam int BYTES_COUNTER = 4;

  logic [COUNTERS-1:0] increment;
  logic [5:0]          pending [COUNTERS];  // refusals can come every cycle
  logic [12:0]         pending_bytes;
  logic [31:0]         counter [8];
  logic [2:0]          sweep, counter_addr;
  logic                clearing, reg_read, reg_hit, sweep_step;
  logic [31:0]         counter_value, counter_add;
  logic [7:0]          offset;

  assign increment = {count_filtered, 1'b0, refused, count_checksum, count_raw, count_offloaded};

  assign offset        = reg_req.addr[7:0];
  assign reg_hit       = !reg_req.write && offset[1:0] == 2'b00 && offset <= 8'h14;
  assign reg_read      = reg_valid && reg_hit;
  assign sweep_step    = !reg_read;
  assign counter_addr  = reg_read ? offset[4:2] : sweep;
  assign counter_value = counter[counter_addr];
  assign counter_add   = (sweep == 3'(BYTES_COUNTER)) ? 32'(pending_bytes) : 32'(pending[sweep]);

  always_ff @(posedge clk)
    if (rst) begin
      sweep         <= '0;
      clearing      <= 1'b1;
      pending_bytes <= '0;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= ((sweep_step && !clearing && sweep == 3'(i)) ? 6'd0 : pending[i])
                    + 6'(increment[i]) + ((i == ROOM_COUNTER) ? 6'(decide_room) : 6'd0);
      pending_bytes <= ((sweep_step && !clearing && sweep == 3'(BYTES_COUNTER)) ? 13'd0
                                                                                : pending_bytes)
                     + (delivered ? 13'(delivered_bytes) : 13'd0);
      if (sweep_step) begin
        sweep <= (sweep == 3'(COUNTERS - 1)) ? 3'd0 : sweep + 1'b1;
        if (sweep == 3'(COUNTERS - 1)) clearing <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (sweep_step) counter[sweep] <= clearing ? 32'h0 : counter_value + counter_add;

  // REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      if (reg_valid) begin
        reg_rsp.rdata <= (reg_hit && !clearing) ? counter_value : 32'h0;
        reg_rsp.error <= !reg_hit;
      end
    end

endmodule
