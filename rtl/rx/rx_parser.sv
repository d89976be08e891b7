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
    else admit_ok <= below(12'(buffer_used), 12'(BUFFER_WORDS - MAX_FRAME_WORDS))
                  && !in_flight[3] && (in_flight[2:0] != 3'(FRAMES_IN_FLIGHT - 1) || !admitted);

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

  // The descriptor is registered before its queue, because the closing logic of the ingest
  // stage is deep and the queue's LUT RAM may be placed apart from it
  logic     desc_staged;
  rx_desc_t desc_stage;

  always_ff @(posedge clk) begin
    desc_staged <= desc_write;
    desc_stage  <= desc_in;
    if (rst) desc_staged <= 1'b0;
  end

  // Full flags of these queues are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  rx_queue #(.WIDTH($bits(rx_desc_t)), .DEPTH_LOG2(3)) u_descriptors (
    .clk, .rst,
    .write_valid(desc_staged), .write_ready(), .write_data(desc_stage),
    .read_valid(desc_valid), .read_ready(desc_take), .read_data(desc)
  );

  rx_queue #(.WIDTH($bits(lookup_rsp_t)), .DEPTH_LOG2(3)) u_answers (
    .clk, .rst,
    .write_valid(lookup_rsp_valid), .write_ready(), .write_data(lookup_rsp),
    .read_valid(answer_valid), .read_ready(answer_take), .read_data(answer)
  );

  // Verdicts have no ready. At most eight actions and the copy's own frame can wait for one.
  logic         verdict_queued, verdict_take;
  seg_verdict_t verdict_queue;

  rx_queue #(.WIDTH($bits(seg_verdict_t)), .DEPTH_LOG2(4)) u_verdicts (
    .clk, .rst,
    .write_valid(verdict_valid), .write_ready(), .write_data(verdict),
    .read_valid(verdict_queued), .read_ready(verdict_take), .read_data(verdict_queue)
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
  logic [DELIVERY_W:0] need, available, free_words;
  logic                action_write, action_ready;
  rx_action_t          action_out;
  logic                count_offloaded, count_raw, count_checksum, count_filtered;
  logic                decide_room;
  logic                segment_room;  // the event keeps its payload and FIN

  // One adder sizes the frame. At CLASSIFY it gives the delivery words of a segment,
  // ceil(len / 4) + 2, or of a raw frame, words + 2, and at RESERVE the raw frame's bytes.
  logic [11:0] size_sum;
  logic        size_segment, room;

  assign size_segment = decide == CLASSIFY && frame_desc.candidate && frame_desc.options_ok
                     && frame_answer.hit;
  assign size_sum     = (size_segment ? 12'(frame_desc.payload_len)
                                      : {1'b0, frame_desc.words, 2'b00})
                      + ((decide == CLASSIFY)
                         ? {10'd2, size_segment, size_segment}
                         : {{10{frame_desc.empty != '0}}, 2'(-frame_desc.empty)});
  assign room         = need <= free_words;

  assign desc_take   = decide == TAKE && desc_valid && (!desc.lookup || answer_valid);
  assign answer_take = desc_take && desc.lookup;

  assign action_write = decide == ISSUE && action_ready && (kind != ACTION_SEGMENT || seg_ready);
  assign seg_valid    = decide == ISSUE && action_ready && kind == ACTION_SEGMENT;

  // Free words are registered. A reservation is made at most every four cycles, so the
  // value seen at RESERVE already holds the previous one and lags only on released words.
  always_ff @(posedge clk)
    if (rst) free_words <= '0;
    else free_words <= available;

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
            frame_answer     <= answer;
            frame_answer.hit <= desc.lookup && answer.hit;
            decide       <= CLASSIFY;
          end

        CLASSIFY: begin
          decide <= RESERVE;
          kind   <= ACTION_DROP;
          need   <= '0;
          if (frame_desc.drop == DROP_ERROR) begin
            count_checksum <= 1'b1;
          end else if (frame_desc.drop == DROP_FILTERED) begin
            count_filtered <= 1'b1;
          end else if (frame_desc.drop == DROP_LATE) begin
            decide_room <= 1'b1;
          end else if (frame_desc.candidate && !frame_desc.sums_good) begin
            count_checksum <= 1'b1;
          end else if (frame_desc.candidate && frame_desc.options_ok && frame_answer.hit) begin
            kind <= ACTION_SEGMENT;
            if (frame_desc.payload_len != '0 || frame_desc.flags[0]) need <= size_sum[11:2];
          end else begin
            kind <= ACTION_RAW;
            need <= size_sum[11:2];
          end
        end

        // Delivery room is set aside before the event goes out, so bytes that tcp_control
        // accepts always reach the FIFO. Without room the event carries no payload and no FIN.
        RESERVE: begin
          decide     <= ISSUE;
          action_out.kind           <= kind;
          action_out.start          <= frame_desc.start;
          action_out.words          <= frame_desc.words;
          action_out.data_offset    <= frame_desc.data_offset;
          action_out.len            <= (kind == ACTION_RAW) ? size_sum[LEN_W-1:0]
                                                            : frame_desc.payload_len;
          action_out.reserved       <= need[DELIVERY_W-1:0];
          action_out.conn           <= frame_answer.conn;
          action_out.gen            <= frame_answer.gen;

          if (kind == ACTION_RAW) begin
            if (room) count_raw <= 1'b1;
            else begin
              action_out.kind     <= ACTION_DROP;
              action_out.reserved <= '0;
              decide_room         <= 1'b1;
            end
          end
          segment_room <= !(kind == ACTION_SEGMENT && !room);
          if (kind == ACTION_SEGMENT && !room) begin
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

  assign reserve_now = decide == RESERVE && room && kind != ACTION_DROP;

  always_ff @(posedge clk)
    if (rst) begin
      in_flight   <= '0;
      available   <= (DELIVERY_W + 1)'(DELIVERY_WORDS);
      release_ptr <= '0;
    end else begin
      if (admitted && !desc_take) in_flight <= step(in_flight, 1'b1);
      if (desc_take && !admitted) in_flight <= step(in_flight, 1'b0);
      available <= available - (reserve_now ? need : '0) + unreserve
                 + (DELIVERY_W + 1)'(recv_valid && recv_ready);
      if (release_valid) release_ptr <= release_ptr + (BUFFER_W + 1)'(release_words);
    end

  // ACTIONS
  logic       action_valid, action_take;
  rx_action_t action;

  rx_queue #(.WIDTH($bits(rx_action_t)), .DEPTH_LOG2(3)) u_actions (
    .clk, .rst,
    .write_valid(action_write), .write_ready(action_ready), .write_data(action_out),
    .read_valid(action_valid), .read_ready(action_take), .read_data(action)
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
  // adds them to one counter a cycle. A register request takes the RAM port for its cycle, so
  // a counter lags its events by at most 12 cycles while requests come at most every other
  // cycle. A request that misses, or comes while the sweep clears the RAM, reads the zero
  // entry, which is written with zero in every reset cycle and never counted.
  //
  // The sum is registered next to the RAM and written a cycle later. A register read of
  // the entry still in that stage takes the staged sum. The sweep itself never reads it,
  // because the sweep has moved on to the next entry, so its adder reads the RAM alone.
  localparam int COUNTERS      = 6;
  localparam int ROOM_COUNTER  = 3;  // counts refusals and decide-stage drops
  localparam int BYTES_COUNTER = 4;
  localparam logic [2:0] ZERO_ENTRY = 3'd7;

  logic [COUNTERS-1:0] increment;
  logic [5:0]          pending [COUNTERS];  // refusals can come every cycle
  logic [12:0]         pending_bytes;
  logic [31:0]         counter [8];
  logic [2:0]          sweep, counter_addr, write_entry;
  logic                clearing, reg_hit, sweep_step;
  logic [31:0]         counter_value, counter_read, counter_add;
  logic [7:0]          offset;
  logic                write_staged;
  logic [COUNTERS-1:0] sweep_hot;  // sweep, one-hot
  logic [2:0]          staged_entry;
  logic [31:0]         staged_value;

  assign increment = {count_filtered, 1'b0, refused, count_checksum, count_raw, count_offloaded};

  // Pending counts add up to two events a cycle in plain logic, without a carry chain
  function automatic logic [5:0] add_events(input logic [5:0] value, input logic first,
                                            input logic second);
    logic [5:0] result;
    logic       carry;
    result[0] = value[0] ^ first ^ second;
    carry     = (first && second) || (value[0] && (first ^ second));
    for (int i = 1; i < 6; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry && value[i];
    end
    return result;
  endfunction

  assign offset        = reg_req.addr[7:0];
  assign reg_hit       = !reg_req.write && offset[7:5] == '0 && offset[1:0] == 2'b00
                      && offset[4:2] <= 3'(COUNTERS - 1);
  assign sweep_step    = rst || !reg_valid;
  assign write_entry   = rst ? ZERO_ENTRY : sweep;
  assign counter_addr  = (reg_valid && !rst) ? ((reg_hit && !clearing) ? offset[4:2] : ZERO_ENTRY)
                                             : sweep;
  assign counter_read  = counter[counter_addr];
  assign counter_value = (write_staged && staged_entry == counter_addr) ? staged_value : counter_read;
  assign counter_add   = (sweep == 3'(BYTES_COUNTER)) ? 32'(pending_bytes) : 32'(pending[sweep]);

  always_ff @(posedge clk)
    if (rst) begin
      sweep         <= '0;
      sweep_hot     <= COUNTERS'(1);
      clearing      <= 1'b1;
      pending_bytes <= '0;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= add_events((sweep_step && !clearing && sweep_hot[i]) ? 6'd0 : pending[i],
                                 increment[i], (i == ROOM_COUNTER) && decide_room);
      pending_bytes <= ((sweep_step && !clearing && sweep_hot[BYTES_COUNTER]) ? 13'd0
                                                                                : pending_bytes)
                     + (delivered ? 13'(delivered_bytes) : 13'd0);
      if (sweep_step) begin
        sweep     <= (sweep == 3'(COUNTERS - 1)) ? 3'd0 : sweep + 1'b1;
        sweep_hot <= {sweep_hot[COUNTERS-2:0], sweep_hot[COUNTERS-1]};
        if (sweep == 3'(COUNTERS - 1)) clearing <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (rst) begin
      write_staged <= 1'b1;
      staged_entry <= ZERO_ENTRY;
      staged_value <= '0;
    end else begin
      write_staged <= sweep_step;
      staged_entry <= write_entry;
      staged_value <= clearing ? 32'h0 : counter_read + counter_add;
    end

  always_ff @(posedge clk)
    if (write_staged) counter[staged_entry] <= staged_value;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && sweep_step && write_staged && staged_entry == sweep)
      $error("rx_parser counter sweep reads its staged entry");

  // Counters written at once, as without the stage, for comparison in simulation
  logic [31:0] direct_counter [8];

  always_ff @(posedge clk)
    if (sweep_step)
      direct_counter[write_entry] <= (clearing || rst) ? 32'h0 : direct_counter[counter_addr] + counter_add;

  always_ff @(posedge clk)
    if (!rst && !clearing && counter_value != direct_counter[counter_addr])
      $error("rx_parser staged counter differs from the direct counter");

  always_ff @(posedge clk)
    if (!rst && sweep_hot != COUNTERS'(1) << sweep) $error("rx_parser one-hot sweep differs from the sweep");
`endif

  // REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      if (reg_valid) begin
        reg_rsp.rdata <= counter_value;
        reg_rsp.error <= !reg_hit;
      end
    end

endmodule
