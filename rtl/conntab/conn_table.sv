// Connection table: two-choice 4-tuple hash, stash and connection constants.
module conn_table
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic clk,
  input  logic rst,

  // LOOKUP, one per receive parser
  input  logic        [PORTS-1:0] lookup_valid,
  output logic        [PORTS-1:0] lookup_ready,
  input  lookup_req_t [PORTS-1:0] lookup_req,
  output logic        [PORTS-1:0] lookup_rsp_valid,
  output lookup_rsp_t [PORTS-1:0] lookup_rsp,

  // CONNECTION CONSTANTS, one per segment builder
  input  logic       [PORTS-1:0] info_valid,
  output logic       [PORTS-1:0] info_ready,
  input  logic       [PORTS-1:0][CONN_W-1:0] info_conn,
  output logic       [PORTS-1:0] info_rsp_valid,
  output conn_info_t [PORTS-1:0] info_rsp,

  // INSERT AND REMOVE, from the connection manager
  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  table_cmd_t cmd,
  output logic       cmd_rsp_valid,
  output table_rsp_t cmd_rsp,

  // DOUBLE ERRORS, connection to close
  output logic              error_valid,
  input  logic              error_ready,
  output logic [CONN_W-1:0] error_conn,

  // REGISTERS
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp
);

  import conntab_pkg::*;

  localparam int CONNS        = variant_conns(VARIANT);
  localparam int BUCKET_BITS  = variant_conn_bits(VARIANT) - 2;  // buckets per table, log2
  localparam int TABLE_WORDS  = 2 << BUCKET_BITS;
  localparam int BUCKET_W     = $bits(bucket_t);
  localparam int INFO_W       = $bits(conn_info_t);
  localparam int TABLE_CODE_W = BUCKET_W + secded_pkg::check_bits(BUCKET_W) + 1;
  // A record is kept as two SECDED words, the tuple half (valid, generation, tuple)
  // and the next-hop half (remote MAC, MSS), so that each decode fits one cycle.
  localparam int NEXT_HOP_W   = $bits(conn_info_t) - $bits(tuple_t) - GEN_W - 1;
  localparam int KEY_W        = INFO_W - NEXT_HOP_W;
  localparam int KEY_CODE_W   = KEY_W + secded_pkg::check_bits(KEY_W) + 1;
  localparam int HOP_CODE_W   = NEXT_HOP_W + secded_pkg::check_bits(NEXT_HOP_W) + 1;
  localparam int INFO_CODE_W  = KEY_CODE_W + HOP_CODE_W;
  localparam logic [CONN_W-1:0] BEYOND = ~CONN_W'(CONNS - 1);  // set bits of a number too large

  // Outputs of the shared cells that this unit does not need are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // FRAME PHASE
  // Every RAM port serves a fixed user in each cycle of a four-cycle frame, so no
  // port is read and written at one address in the same cycle.
  //
  //   phase  table read   info read       hash
  //   0      maint        lookup retry    lookup
  //   1      lookup T0    maint
  //   2      lookup T1    builders        maint
  //   3      maint        lookup first
  logic [1:0] phase;
  logic       running;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= '0;
    else phase <= {phase[1] ^ phase[0], !phase[0]};

  // HASH UNIT
  tuple_t                 hash_in, lookup_hash_tuple, maint_hash_tuple;
  logic [BUCKET_BITS-1:0] hash_h0, hash_h1;
  logic [TAG_W-1:0]       hash_tag;
  logic [BUCKET_BITS-1:0] crc_a, crc_b;

  assign hash_in = (phase == 2'd0) ? lookup_hash_tuple : maint_hash_tuple;
  assign crc_a   = BUCKET_BITS'(crc32_low(hash_in, BUCKET_BITS));
  assign crc_b   = BUCKET_BITS'(crc32c_low(hash_in, BUCKET_BITS));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hash_h0  <= '0;
      hash_h1  <= '0;
      hash_tag <= '0;
    end else if (phase == 2'd0 || phase == 2'd2) begin
      hash_h0  <= crc_a;
      hash_h1  <= crc_b;
      hash_tag <= tuple_tag(hash_in);
    end

  // TABLE RAM
  logic                    lookup_side;
  logic [BUCKET_BITS:0]    lookup_table_addr, maint_table_addr;
  logic                    maint_table_read, maint_table_write;
  bucket_t                 maint_table_wdata, table_result;
  logic                    table_read;
  logic [BUCKET_BITS:0]    table_read_addr;
  logic [TABLE_CODE_W-1:0] table_write_code, table_read_code;
  logic [BUCKET_W-1:0]     table_decoded;
  logic                    table_decoded_single, table_decoded_double, table_single, table_double;
  logic [2:0][BUCKET_BITS:0] table_addr_delay;
  logic [1:0]              table_read_delay;

  assign lookup_side     = phase == 2'd1 || phase == 2'd2;
  assign table_read      = lookup_side || maint_table_read;
  assign table_read_addr = lookup_side ? lookup_table_addr : maint_table_addr;

  secded_enc #(.DATA_W(BUCKET_W)) u_table_enc (.data(maint_table_wdata), .code(table_write_code));

  ram_sdp #(.WIDTH(TABLE_CODE_W), .DEPTH(TABLE_WORDS), .OUTPUT_REG(1)) u_table (
    .clk(clk),
    .write(maint_table_write),
    .write_addr(maint_table_addr),
    .write_data(table_write_code),
    .read(table_read),
    .read_addr(table_read_addr),
    .read_data(table_read_code)
  );

  secded_dec #(.DATA_W(BUCKET_W)) u_table_dec (
    .code(table_read_code),
    .data(table_decoded),
    .single(),
    .uncorrectable()
  );

  secded_flags #(.DATA_W(BUCKET_W)) u_table_flags (
    .code(table_read_code),
    .single(table_decoded_single),
    .double_error(table_decoded_double)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_result     <= '0;
      table_single     <= 1'b0;
      table_double     <= 1'b0;
      table_addr_delay <= '0;
      table_read_delay <= '0;
    end else begin
      table_addr_delay <= {table_addr_delay[1:0], table_read_addr};
      table_read_delay <= {table_read_delay[0], table_read};
      table_result     <= bucket_t'(table_decoded);
      table_single     <= table_read_delay[1] && table_decoded_single;
      table_double     <= table_read_delay[1] && table_decoded_double;
    end

  // INFO RAM
  logic                   lookup_info_read, maint_info_read, maint_info_write;
  logic [CONN_W-1:0]      lookup_info_conn, maint_info_addr;
  conn_info_t             maint_info_wdata, info_result;
  logic                   info_read;
  logic [CONN_W-1:0]      info_read_conn;
  logic [INFO_CODE_W-1:0] info_write_code, info_read_code;
  logic [INFO_W-1:0]      info_decoded;
  logic                   info_decoded_single, info_decoded_double, info_single, info_double;
  logic [1:0]             half_single, half_double;
  logic [2:0][CONN_W-1:0] info_addr_delay;
  logic [1:0]             info_read_delay;

  // Builder requests are taken in phase 1 and read from registers in phase 2
  logic                   port_slot, port_grant_valid, port_taken;
  logic [1:0]             port_grant, port_last, port_held;
  logic [CONN_W-1:0]      port_conn;
  logic [1:0][3:0]        port_delay;  // valid, in range, port

  always_comb begin
    port_slot                      = phase == 2'd1;
    {port_grant_valid, port_grant} = round_robin(info_valid, port_last);
    for (int p = 0; p < PORTS; p++)
      info_ready[p] = !rst && port_slot && port_grant_valid && port_grant == 2'(p);

    case (phase)
      2'd1:    begin info_read = maint_info_read;  info_read_conn = maint_info_addr;  end
      2'd2:    begin info_read = port_taken;       info_read_conn = port_conn;        end
      default: begin info_read = lookup_info_read; info_read_conn = lookup_info_conn; end
    endcase
  end

  // The record to write sits in its register at least one cycle before the write,
  // so the encoded word is registered on the way to the RAM.
  logic [INFO_CODE_W-1:0] info_encoded;

  secded_enc #(.DATA_W(KEY_W)) u_key_enc (
    .data(maint_info_wdata[INFO_W-1 -: KEY_W]),
    .code(info_encoded[INFO_CODE_W-1 -: KEY_CODE_W])
  );

  secded_enc #(.DATA_W(NEXT_HOP_W)) u_hop_enc (
    .data(maint_info_wdata[NEXT_HOP_W-1:0]),
    .code(info_encoded[HOP_CODE_W-1:0])
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) info_write_code <= '0;
    else info_write_code <= info_encoded;

  ram_sdp #(.WIDTH(INFO_CODE_W), .DEPTH(CONNS), .OUTPUT_REG(1)) u_info (
    .clk(clk),
    .write(maint_info_write),
    .write_addr(maint_info_addr[$clog2(CONNS)-1:0]),
    .write_data(info_write_code),
    .read(info_read),
    .read_addr(info_read_conn[$clog2(CONNS)-1:0]),
    .read_data(info_read_code)
  );

  secded_dec #(.DATA_W(KEY_W)) u_key_dec (
    .code(info_read_code[INFO_CODE_W-1 -: KEY_CODE_W]),
    .data(info_decoded[INFO_W-1 -: KEY_W]),
    .single(),
    .uncorrectable()
  );

  secded_dec #(.DATA_W(NEXT_HOP_W)) u_hop_dec (
    .code(info_read_code[HOP_CODE_W-1:0]),
    .data(info_decoded[NEXT_HOP_W-1:0]),
    .single(),
    .uncorrectable()
  );

  secded_flags #(.DATA_W(KEY_W)) u_key_flags (
    .code(info_read_code[INFO_CODE_W-1 -: KEY_CODE_W]),
    .single(half_single[1]),
    .double_error(half_double[1])
  );

  secded_flags #(.DATA_W(NEXT_HOP_W)) u_hop_flags (
    .code(info_read_code[HOP_CODE_W-1:0]),
    .single(half_single[0]),
    .double_error(half_double[0])
  );

  // A double error in either half loses the record
  assign info_decoded_single = half_single != '0 && half_double == '0;
  assign info_decoded_double = half_double != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_last       <= '0;
      port_taken      <= 1'b0;
      port_held       <= '0;
      port_conn       <= '0;
      port_delay      <= '0;
      info_addr_delay <= '0;
      info_read_delay <= '0;
      info_result     <= '0;
      info_single     <= 1'b0;
      info_double     <= 1'b0;
      info_rsp_valid  <= '0;
    end else begin
      if (port_slot) begin
        port_taken <= port_grant_valid;
        port_held  <= port_grant;
        port_conn  <= info_conn[port_grant];
        if (port_grant_valid) port_last <= port_grant;
      end
      port_delay      <= {port_delay[0],
                          {phase == 2'd2 && port_taken, (port_conn & BEYOND) == '0, port_held}};
      info_addr_delay <= {info_addr_delay[1:0], info_read_conn};
      info_read_delay <= {info_read_delay[0], info_read};
      info_result     <= conn_info_t'(info_decoded);
      info_single     <= info_read_delay[1] && info_decoded_single;
      info_double     <= info_read_delay[1] && info_decoded_double;

      info_rsp_valid <= '0;
      if (port_delay[1][3]) info_rsp_valid[port_delay[1][1:0]] <= 1'b1;
    end

  // A record with a double error, or a number outside the variant, reads as not valid
  logic info_answer_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) info_answer_bad <= 1'b0;
    else info_answer_bad <= info_decoded_double || !port_delay[1][2] || !running;

  // The other fields of a record read as not valid carry no meaning
  for (genvar p = 0; p < PORTS; p++) begin : g_info_rsp
    always_comb begin
      info_rsp[p]       = info_result;
      info_rsp[p].valid = info_result.valid && !info_answer_bad;
    end
  end

  // LOOKUP PIPELINE
  stash_t [STASH-1:0] stash;

  conn_lookup #(.BUCKET_BITS(BUCKET_BITS)) u_lookup (
    .clk(clk),
    .rst(rst),
    .phase(phase),
    .running(running),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_req(lookup_req),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp(lookup_rsp),
    .hash_tuple(lookup_hash_tuple),
    .hash_h0(hash_h0),
    .hash_h1(hash_h1),
    .hash_tag(hash_tag),
    .table_addr(lookup_table_addr),
    .table_result(table_result),
    .table_result_ok(!table_double),
    .info_read(lookup_info_read),
    .info_read_conn(lookup_info_conn),
    .info_result(info_result),
    .info_result_ok(!info_double),
    .stash(stash)
  );

  // WORDS TO CHECK AGAIN
  // Errors seen by lookups and builders are passed to the maintenance engine,
  // which alone writes. A second report while one waits is dropped and left to
  // the scrub.
  logic                 suspect_table_valid, suspect_table_take, suspect_info_valid, suspect_info_take;
  logic [BUCKET_BITS:0] suspect_table_addr;
  logic [CONN_W-1:0]    suspect_info_conn, post_addr;
  logic                 post_table, post_info, lookup_table_phase, other_info_phase;

  assign lookup_table_phase = phase == 2'd0 || phase == 2'd1;
  assign other_info_phase   = phase != 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      suspect_table_valid <= 1'b0;
      suspect_table_addr  <= '0;
      suspect_info_valid  <= 1'b0;
      suspect_info_conn   <= '0;
    end else begin
      if (suspect_table_take) begin
        suspect_table_valid <= 1'b0;
      end else if (!suspect_table_valid) begin
        if (post_table) begin
          suspect_table_valid <= 1'b1;
          suspect_table_addr  <= post_addr[BUCKET_BITS:0];
        end else if (lookup_table_phase && (table_single || table_double)) begin
          suspect_table_valid <= 1'b1;
          suspect_table_addr  <= table_addr_delay[2];
        end
      end

      if (suspect_info_take) begin
        suspect_info_valid <= 1'b0;
      end else if (!suspect_info_valid) begin
        if (post_info) begin
          suspect_info_valid <= 1'b1;
          suspect_info_conn  <= post_addr;
        end else if (other_info_phase && (info_single || info_double)) begin
          suspect_info_valid <= 1'b1;
          suspect_info_conn  <= info_addr_delay[2];
        end
      end
    end

  // MAINTENANCE
  logic              error_push, error_room;
  logic [CONN_W-1:0] error_push_conn;
  logic [15:0]       entries;
  logic              count_valid;
  logic [1:0]        count_index;

  // Commands are taken from a register, because transport control is placed apart. The
  // manager holds a command until its ready, so the copy is cleared in the cycle after ready.
  logic       held_cmd_valid;
  table_cmd_t held_cmd;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_cmd_valid <= 1'b0;
    else held_cmd_valid <= cmd_valid && !cmd_ready;

  always_ff @(posedge clk) held_cmd <= cmd;

  conn_maint #(.CONNS(CONNS), .BUCKET_BITS(BUCKET_BITS)) u_maint (
    .clk(clk),
    .rst(rst),
    .phase(phase),
    .running(running),
    .cmd_valid(held_cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(held_cmd),
    .cmd_rsp_valid(cmd_rsp_valid),
    .cmd_rsp(cmd_rsp),
    .hash_tuple(maint_hash_tuple),
    .hash_h0(hash_h0),
    .hash_h1(hash_h1),
    .hash_tag(hash_tag),
    .table_read(maint_table_read),
    .table_write(maint_table_write),
    .table_addr(maint_table_addr),
    .table_wdata(maint_table_wdata),
    .table_result(table_result),
    .table_single(table_single),
    .table_double(table_double),
    .info_read(maint_info_read),
    .info_write(maint_info_write),
    .info_addr(maint_info_addr),
    .info_wdata(maint_info_wdata),
    .info_result(info_result),
    .info_single(info_single),
    .info_double(info_double),
    .suspect_table_valid(suspect_table_valid),
    .suspect_table_addr(suspect_table_addr),
    .suspect_table_take(suspect_table_take),
    .suspect_info_valid(suspect_info_valid),
    .suspect_info_conn(suspect_info_conn),
    .suspect_info_take(suspect_info_take),
    .post_table(post_table),
    .post_info(post_info),
    .post_addr(post_addr),
    .error_push(error_push),
    .error_push_conn(error_push_conn),
    .error_room(error_room),
    .stash(stash),
    .entries(entries),
    .count_valid(count_valid),
    .count_index(count_index)
  );

  // EVENT COUNTERS
  // REFUSED, SINGLE and DOUBLE share one adder. Until the engine runs, every entry is
  // cleared, indexed by the frame phase. An event waits in a register, and register reads
  // have a read port of their own, so the increment path starts at flops alone. A read in
  // the cycle of an increment returns the count before it.
  //
  // The sum is registered next to the LUT RAM and written a cycle later. Both reads take
  // the staged sum when they address its entry, so they return what the RAM would hold
  // had it been written at once.
  logic [31:0] counts [4];
  logic [1:0]  write_index, read_index, event_index, staged_index;
  logic        count_bump, event_valid, staged_write;
  logic [31:0] staged_count, event_count, read_count;

  assign count_bump  = running && event_valid;
  assign write_index = running ? event_index : phase;
  assign event_count = (staged_write && staged_index == event_index) ? staged_count
                                                                    : counts[event_index];
  assign read_count  = (staged_write && staged_index == read_index) ? staged_count
                                                                   : counts[read_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged_write <= 1'b0;
      staged_index <= '0;
      staged_count <= '0;
    end else begin
      staged_write <= count_bump || !running;
      staged_index <= write_index;
      staged_count <= running ? event_count + 1'b1 : 32'h0;
    end

  always_ff @(posedge clk)
    if (staged_write) counts[staged_index] <= staged_count;

`ifndef SYNTHESIS
  // Counts written at once, as without the stage, for comparison in simulation
  logic [31:0] direct_counts [4];

  always_ff @(posedge clk)
    if (count_bump || !running)
      direct_counts[write_index] <= running ? direct_counts[write_index] + 1'b1 : 32'h0;

  always_ff @(posedge clk)
    if (!rst && running && (read_count != direct_counts[read_index]
                            || (count_bump && event_count != direct_counts[event_index])))
      $error("conn_table staged count differs from the direct count");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid <= 1'b0;
      event_index <= '0;
    end else begin
      event_valid <= count_valid || (event_valid && !count_bump);
      if (count_valid) event_index <= count_index;
    end

  // Connections to close, four deep
  logic [3:0][CONN_W-1:0] error_queue;
  logic [2:0]             error_head, error_tail;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return {pointer[2] ^ (pointer[1] && pointer[0]), pointer[1] ^ pointer[0], !pointer[0]};
  endfunction

  assign error_room  = error_tail[1:0] != error_head[1:0] || error_tail[2] == error_head[2];
  assign error_valid = error_tail != error_head;
  assign error_conn  = error_queue[error_head[1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      error_queue <= '0;
      error_head  <= '0;
      error_tail  <= '0;
    end else begin
      if (error_push) begin
        error_queue[error_tail[1:0]] <= error_push_conn;
        error_tail                   <= next_pointer(error_tail);
      end
      if (error_valid && error_ready) error_head <= next_pointer(error_head);
    end

  // REGISTERS
  // The top level selects the block, so only the offset within it is decoded.
  logic [2:0] stash_used;
  logic       unused_write_data;

  assign unused_write_data = ^reg_req.wdata;

  always_comb begin
    stash_used = '0;
    for (int e = 0; e < STASH; e++) stash_used = stash_used + 3'(stash[e].valid);
  end

  always_comb
    case (reg_req.addr[7:0])
      REG_SINGLE: read_index = COUNT_SINGLE;
      REG_DOUBLE: read_index = COUNT_DOUBLE;
      default:    read_index = COUNT_REFUSED;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= reg_valid;
      if (reg_valid) begin
        reg_rsp <= '0;
        // Every register is read-only
        if (reg_req.write) begin
          reg_rsp.error <= 1'b1;
        end else begin
          case (reg_req.addr[7:0])
            REG_ENTRIES: reg_rsp.rdata <= 32'(entries);
            REG_STASH:   reg_rsp.rdata <= 32'(stash_used);
            REG_REFUSED, REG_SINGLE, REG_DOUBLE:
                         reg_rsp.rdata <= running ? read_count : '0;
            default:     reg_rsp.error <= 1'b1;
          endcase
        end
      end
    end

endmodule
