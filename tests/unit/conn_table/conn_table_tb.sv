// Installs, lookups, constants, errors and reset of conn_table in one variant.
`timescale 1ns/1ps

module conn_table_tb #(
  parameter int VARIANT = 0
);
  import toe_pkg::*;

  localparam int CONNS       = variant_conns(VARIANT);
  localparam int BUCKET_BITS = variant_conn_bits(VARIANT) - 2;
  localparam int BUCKETS     = 1 << BUCKET_BITS;
  localparam int WAYS        = 4;
  localparam int STASH_SLOTS = 4;
  localparam int CLEAR_CYCLES = 4 * CONNS;
  localparam int SCRUB_PASS  = 12 * CONNS;
  localparam logic [15:0] REG_BASE = 16'h5000;
  localparam string NAME = VARIANT == 0 ? "conn_table_a" : "conn_table_b";

  // REGISTER OFFSETS
  localparam logic [7:0] ENTRIES = 8'h00;
  localparam logic [7:0] STASH   = 8'h04;
  localparam logic [7:0] REFUSED = 8'h08;
  localparam logic [7:0] SINGLE  = 8'h0C;
  localparam logic [7:0] DOUBLE  = 8'h10;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst = 0;

  initial begin
    #2.3;
    forever #5.5556 clk = ~clk;
  end

  // DUT
  logic        [PORTS-1:0]             lookup_valid = '0;
  logic        [PORTS-1:0]             lookup_ready;
  lookup_req_t [PORTS-1:0]             lookup_req = '0;
  logic        [PORTS-1:0]             lookup_rsp_valid;
  lookup_rsp_t [PORTS-1:0]             lookup_rsp;
  logic        [PORTS-1:0]             info_valid = '0;
  logic        [PORTS-1:0]             info_ready;
  logic        [PORTS-1:0][CONN_W-1:0] info_conn = '0;
  logic        [PORTS-1:0]             info_rsp_valid;
  conn_info_t  [PORTS-1:0]             info_rsp;
  logic                                cmd_valid = 0;
  logic                                cmd_ready;
  table_cmd_t                          cmd = '0;
  logic                                cmd_rsp_valid;
  table_rsp_t                          cmd_rsp;
  logic                                error_valid;
  logic                                error_ready = 1;
  logic        [CONN_W-1:0]            error_conn;
  logic                                reg_valid = 0;
  reg_req_t                            reg_req = '0;
  logic                                reg_rsp_valid;
  reg_rsp_t                            reg_rsp;

  conn_table #(.VARIANT(VARIANT)) dut (.*);

  // CHECK REPORTS
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string text);
    $display("%s %s: %s", ok ? "PASS" : "FAIL", NAME, text);
    if (ok) passed++;
    else failed++;
  endtask

  int    violations[string];
  string first_violation[string];

  function automatic void violation(input string rule, input string text);
    if (!violations.exists(rule)) begin
      violations[rule] = 0;
      first_violation[rule] = $sformatf("%0.3f ns: %s", $realtime, text);
    end
    if (violations[rule] < 5) $display("  %s at %0.3f ns: %s", rule, $realtime, text);
    violations[rule]++;
  endfunction

  function automatic int violation_count(input string rule);
    return violations.exists(rule) ? violations[rule] : 0;
  endfunction

  // Violations of one rule since the previous call for it, so one fault fails one check
  int reported[string];

  function automatic int fresh_violations(input string rule);
    int count;
    count = violation_count(rule) - (reported.exists(rule) ? reported[rule] : 0);
    reported[rule] = violation_count(rule);
    return count;
  endfunction

  task automatic report_rule(input string rule, input string text);
    int count;
    count = violation_count(rule);
    if (count == 0) report(1, text);
    else report(0, $sformatf("%s (%0d, first at %s)", text, count, first_violation[rule]));
  endtask

  // ===================================================================================
  // HASHES
  // ===================================================================================
  // CRC over the 98 tuple bits, most significant first, zero initial value, no reflection
  function automatic bit [31:0] crc_of(input tuple_t tuple, input bit [31:0] poly);
    bit [31:0] crc;
    bit        feedback;
    crc = '0;
    for (int i = $bits(tuple_t) - 1; i >= 0; i--) begin
      feedback = crc[31] ^ tuple[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= poly;
    end
    return crc;
  endfunction

  function automatic int bucket0(input tuple_t tuple);
    return int'(crc_of(tuple, 32'h04C1_1DB7) & (BUCKETS - 1));
  endfunction

  function automatic int bucket1(input tuple_t tuple);
    return int'(crc_of(tuple, 32'h1EDC_6F41) & (BUCKETS - 1));
  endfunction

  function automatic bit [12:0] tag_of(input tuple_t tuple);
    bit [12:0] tag;
    tag = '0;
    for (int j = 0; j < $bits(tuple_t); j++) tag[j % 13] ^= tuple[j];
    return tag;
  endfunction

  // ===================================================================================
  // TABLE MODEL
  // ===================================================================================
  // Placement follows the install rule: the bucket with more free ways, table 0 on a tie,
  // then the stash.
  typedef enum int {WHERE_TABLE0, WHERE_TABLE1, WHERE_STASH} where_e;

  bit         installed[CONNS];
  conn_info_t record[CONNS];
  where_e     where_of[CONNS];
  int         home0[CONNS];
  int         home1[CONNS];
  bit [12:0]  tag_mem[CONNS];
  int         table0_members[BUCKETS][$];
  int         table1_members[BUCKETS][$];
  int         stash_members[$];
  int         model_refused = 0;
  int         model_single = 0;
  int         model_double = 0;
  bit         tuple_used[bit [97:0]];
  int         conn_of_tuple[bit [97:0]];

  function automatic int model_entries();
    int count;
    count = 0;
    for (int c = 0; c < CONNS; c++) count += installed[c];
    return count;
  endfunction

  function automatic void model_clear();
    for (int c = 0; c < CONNS; c++) installed[c] = 0;
    conn_of_tuple.delete();
    for (int b = 0; b < BUCKETS; b++) begin
      table0_members[b].delete();
      table1_members[b].delete();
    end
    stash_members.delete();
    model_refused = 0;
    model_single  = 0;
    model_double  = 0;
  endfunction

  // Expected answer of an install, and the model updated to match
  function automatic bit model_install(input int conn, input conn_info_t info);
    int free0, free1, h0, h1;
    if (conn >= CONNS || installed[conn]) return 0;
    h0    = bucket0(info.tuple);
    h1    = bucket1(info.tuple);
    free0 = WAYS - table0_members[h0].size();
    free1 = WAYS - table1_members[h1].size();
    if (free0 == 0 && free1 == 0) begin
      if (stash_members.size() == STASH_SLOTS) begin
        model_refused++;
        return 0;
      end
      stash_members.push_back(conn);
      where_of[conn] = WHERE_STASH;
    end else if (free0 >= free1) begin
      table0_members[h0].push_back(conn);
      where_of[conn] = WHERE_TABLE0;
    end else begin
      table1_members[h1].push_back(conn);
      where_of[conn] = WHERE_TABLE1;
    end
    installed[conn] = 1;
    conn_of_tuple[info.tuple] = conn;
    record[conn]    = info;
    record[conn].valid = 1;
    home0[conn]     = h0;
    home1[conn]     = h1;
    tag_mem[conn]   = tag_of(info.tuple);
    return 1;
  endfunction

  function automatic void drop_member(ref int members[$], input int conn);
    foreach (members[i])
      if (members[i] == conn) begin
        members.delete(i);
        return;
      end
  endfunction

  function automatic void model_forget(input int conn);
    case (where_of[conn])
      WHERE_TABLE0: drop_member(table0_members[home0[conn]], conn);
      WHERE_TABLE1: drop_member(table1_members[home1[conn]], conn);
      default:      drop_member(stash_members, conn);
    endcase
    installed[conn] = 0;
    conn_of_tuple.delete(record[conn].tuple);
    record[conn].valid = 0;
  endfunction

  function automatic bit model_remove(input int conn);
    if (conn >= CONNS || !installed[conn]) return 0;
    model_forget(conn);
    return 1;
  endfunction

  // Candidates in lookup order: table 0, table 1, stash. The range of positions that the
  // hit may take is returned, because the way order inside one bucket is free.
  typedef struct {
    int  count;
    bit  hit;
    int  conn;
    int  first;
    int  last;
  } candidates_t;

  function automatic candidates_t candidates_of(input tuple_t tuple);
    candidates_t result;
    int          h0, h1, in0, in1, in_stash;
    bit [12:0]   tag;
    h0  = bucket0(tuple);
    h1  = bucket1(tuple);
    tag = tag_of(tuple);
    result = '{default: 0};
    in0 = 0;
    in1 = 0;
    in_stash = 0;
    foreach (table0_members[h0][i]) if (tag_mem[table0_members[h0][i]] == tag) in0++;
    foreach (table1_members[h1][i]) if (tag_mem[table1_members[h1][i]] == tag) in1++;
    foreach (stash_members[i]) if (tag_mem[stash_members[i]] == tag) in_stash++;
    result.count = in0 + in1 + in_stash;
    if (conn_of_tuple.exists(tuple)) begin
      result.hit  = 1;
      result.conn = conn_of_tuple[tuple];
      case (where_of[result.conn])
        WHERE_TABLE0: begin result.first = 1;             result.last = in0;                  end
        WHERE_TABLE1: begin result.first = in0 + 1;       result.last = in0 + in1;            end
        default:      begin result.first = in0 + in1 + 1; result.last = in0 + in1 + in_stash; end
      endcase
    end
    return result;
  endfunction

  // Answer time for a given number of candidate reads
  function automatic int answer_cycles(input int reads);
    if (reads == 0) return 9;
    if (reads == 1) return 12;
    return 17 + 8 * (reads - 2);
  endfunction

  // ===================================================================================
  // TUPLES
  // ===================================================================================
  function automatic tuple_t random_tuple();
    tuple_t tuple;
    do begin
      tuple = {2'($urandom), $urandom, $urandom, 16'($urandom), 16'($urandom)};
    end while (tuple_used.exists(tuple));
    tuple_used[tuple] = 1;
    return tuple;
  endfunction

  function automatic conn_info_t random_info(input tuple_t tuple);
    conn_info_t info;
    info.valid      = 1'($urandom);
    info.gen        = 8'($urandom);
    info.tuple      = tuple;
    info.remote_mac = {16'($urandom), $urandom};
    info.mss        = 11'($urandom_range(536, 1460));
    return info;
  endfunction

  // The buckets and the tag are linear in the tuple, so every tuple that differs from a
  // base tuple by a vector of the kernel of that map hashes exactly like the base.
  bit [97:0] kernel[$];

  function automatic bit [31:0] image_of(input tuple_t tuple, input bit with_tag);
    bit [31:0] image;
    image = 32'(bucket0(tuple)) | (32'(bucket1(tuple)) << BUCKET_BITS);
    if (with_tag) image |= 32'(tag_of(tuple)) << (2 * BUCKET_BITS);
    return image;
  endfunction

  function automatic void find_kernel(input bit with_tag);
    bit [31:0] basis_image[$];
    bit [97:0] basis_combination[$];
    bit [31:0] image;
    bit [97:0] combination;
    kernel.delete();
    for (int j = 0; j < 98; j++) begin
      combination    = '0;
      combination[j] = 1;
      image = image_of(tuple_t'(combination), with_tag);
      foreach (basis_image[k]) begin
        int pivot;
        pivot = 31;
        while (!basis_image[k][pivot]) pivot--;
        if (image[pivot]) begin
          image ^= basis_image[k];
          combination ^= basis_combination[k];
        end
      end
      if (image == 0) kernel.push_back(combination);
      else begin
        basis_image.push_back(image);
        basis_combination.push_back(combination);
      end
    end
  endfunction

  function automatic tuple_t aimed_tuple(input tuple_t base);
    bit [97:0] tuple;
    do begin
      tuple = base;
      foreach (kernel[k]) if ($urandom_range(0, 1)) tuple ^= kernel[k];
    end while (tuple_used.exists(tuple));
    tuple_used[tuple] = 1;
    return tuple_t'(tuple);
  endfunction

  // ===================================================================================
  // PORT DRIVERS AND MONITORS
  // ===================================================================================
  typedef struct {
    tuple_t      tuple;
    candidates_t answer;
    bit          check;
    bit          expect_miss;
    bit          alone;      // no other lookup in the pipeline from transfer to answer
    int          taken_count;
    longint      taken;
  } lookup_item_t;

  typedef struct {
    int     conn;
    bit     check;
    bit     expect_invalid;
    longint taken;
  } info_item_t;

  lookup_item_t lookup_queue[PORTS][$];
  lookup_item_t lookup_flight[PORTS][$];
  info_item_t   info_queue[PORTS][$];
  info_item_t   info_flight[PORTS][$];
  longint       cycle = 0;
  longint       first_lookup_taken = -1;
  longint       last_lookup_taken = -1;
  int           lookups_taken = 0;
  int           lookups_checked = 0;
  int           lookup_hits = 0;
  int           lookup_misses = 0;
  int           extra_reads = 0;
  int           lookups_alone = 0;
  int           latency_seen[int];
  int           info_served[PORTS];
  int           info_checked = 0;
  int           errors_reported[int];
  int           error_reports = 0;
  bit           lookups_frozen = 0;   // answers computed at the transfer, no command meanwhile

  always @(posedge clk) begin
    cycle++;

    // PORTS IN RESET
    if (rst) begin
      if (lookup_ready != 0 || lookup_rsp_valid != 0 || info_ready != 0 || info_rsp_valid != 0 || cmd_ready ||
          cmd_rsp_valid || error_valid || reg_rsp_valid)
        violation("reset outputs", $sformatf("lookup_ready %b lookup_rsp_valid %b info_ready %b info_rsp_valid %b cmd_ready %b cmd_rsp_valid %b error_valid %b reg_rsp_valid %b",
                                             lookup_ready, lookup_rsp_valid, info_ready, info_rsp_valid, cmd_ready,
                                             cmd_rsp_valid, error_valid, reg_rsp_valid));
      for (int p = 0; p < PORTS; p++) begin
        lookup_flight[p].delete();
        info_flight[p].delete();
      end
    end else begin
      monitor_ports();
    end

    drive_ports();
  end

  function automatic void monitor_ports();
    lookup_item_t item;
    info_item_t   info;
    int           latency, reads, served;

    if ($countones(lookup_ready) > 1) violation("lookup", $sformatf("lookup_ready %b for more than one port", lookup_ready));

    for (int p = 0; p < PORTS; p++) begin
      // LOOKUP ANSWERS
      if (lookup_rsp_valid[p]) begin
        if (lookup_flight[p].size() == 0) violation("lookup", $sformatf("port %0d answer with no lookup outstanding", p));
        else begin
          item    = lookup_flight[p].pop_front();
          latency = int'(cycle - item.taken) - 1;
          if (!latency_seen.exists(latency)) latency_seen[latency] = 0;
          latency_seen[latency]++;
          if (item.check) begin
            lookups_checked++;
            if (item.expect_miss || !item.answer.hit) begin
              lookup_misses++;
              if (lookup_rsp[p].hit)
                violation("lookup", $sformatf("port %0d tuple %h: hit on connection %0d, expected a miss",
                                              p, item.tuple, lookup_rsp[p].conn));
            end else begin
              lookup_hits++;
              if (!lookup_rsp[p].hit || lookup_rsp[p].conn != item.answer.conn ||
                  lookup_rsp[p].gen != record[item.answer.conn].gen)
                violation("lookup", $sformatf("port %0d tuple %h: hit %b connection %0d generation %0d, expected connection %0d generation %0d",
                                              p, item.tuple, lookup_rsp[p].hit, lookup_rsp[p].conn, lookup_rsp[p].gen,
                                              item.answer.conn, record[item.answer.conn].gen));
            end
            // The answer times hold for a lookup alone in the pipeline, because candidate
            // reads of one lookup delay the lookups behind it.
            if (!item.expect_miss) begin
              reads = item.answer.hit ? item.answer.last : item.answer.count;
              extra_reads += reads > 1 ? reads - 1 : 0;
              if (item.alone && lookups_taken == item.taken_count) begin
                lookups_alone++;
                if (item.answer.hit) begin
                  reads = -1;
                  for (int j = item.answer.first; j <= item.answer.last; j++)
                    if (answer_cycles(j) == latency) reads = j;
                  if (reads < 0)
                    violation("lookup latency", $sformatf("hit at candidate %0d to %0d of %0d answered after %0d cycles",
                                                          item.answer.first, item.answer.last, item.answer.count, latency));
                end else if (latency != answer_cycles(item.answer.count)) begin
                  violation("lookup latency", $sformatf("miss with %0d candidates answered after %0d cycles, expected %0d",
                                                        item.answer.count, latency, answer_cycles(item.answer.count)));
                end
              end
            end
          end
        end
      end

      // LOOKUP TRANSFERS
      if (lookup_valid[p] && lookup_ready[p]) begin
        item = lookup_queue[p].pop_front();
        item.taken = cycle;
        item.alone = 1;
        for (int q = 0; q < PORTS; q++)
          if (lookup_flight[q].size() > 0 || (q != p && lookup_valid[q] && lookup_ready[q])) item.alone = 0;
        item.taken_count = lookups_taken + 1;
        if (lookups_frozen) item.answer = candidates_of(item.tuple);
        lookup_flight[p].push_back(item);
        if (first_lookup_taken < 0) first_lookup_taken = cycle;
        last_lookup_taken = cycle;
        lookups_taken++;
      end

      // CONSTANTS
      if (info_rsp_valid[p]) begin
        if (info_flight[p].size() == 0) violation("constants", $sformatf("port %0d answer with no read outstanding", p));
        else begin
          info = info_flight[p].pop_front();
          latency = int'(cycle - info.taken) - 1;
          if (latency != 3)
            violation("constants", $sformatf("port %0d connection %0d answered after %0d cycles, expected 3",
                                             p, info.conn, latency));
          if (info.check) begin
            info_checked++;
            if (info.expect_invalid || info.conn >= CONNS || !installed[info.conn]) begin
              if (info_rsp[p].valid)
                violation("constants", $sformatf("port %0d connection %0d reads valid, expected not valid", p, info.conn));
            end else if (info_rsp[p] != record[info.conn]) begin
              violation("constants", $sformatf("port %0d connection %0d reads %h, expected %h",
                                               p, info.conn, info_rsp[p], record[info.conn]));
            end
          end
        end
      end

      if (info_valid[p] && info_ready[p]) begin
        info = info_queue[p].pop_front();
        info.taken = cycle;
        info_flight[p].push_back(info);
        info_served[p]++;
      end
    end

    // DOUBLE ERRORS
    if (error_valid && error_ready) begin
      if (!errors_reported.exists(int'(error_conn))) errors_reported[int'(error_conn)] = 0;
      errors_reported[int'(error_conn)]++;
      error_reports++;
    end
  endfunction

  function automatic void drive_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (lookup_queue[p].size() > 0) begin
        lookup_valid[p]      <= 1'b1;
        lookup_req[p].tuple  <= lookup_queue[p][0].tuple;
      end else begin
        lookup_valid[p]      <= 1'b0;
        lookup_req[p].tuple  <= tuple_t'({$urandom, $urandom, $urandom, $urandom});
      end
      if (info_queue[p].size() > 0) begin
        info_valid[p] <= 1'b1;
        info_conn[p]  <= CONN_W'(info_queue[p][0].conn);
      end else begin
        info_valid[p] <= 1'b0;
        info_conn[p]  <= CONN_W'($urandom);
      end
    end
  endfunction

  // ===================================================================================
  // COMMANDS AND REGISTERS
  // ===================================================================================
  int command_waited = 0;

  // With at_once set the command is offered at the current time, not after the next edge
  task automatic command(input table_op_e op, input int conn, input conn_info_t info, output bit ok,
                         input bit at_once = 0);
    if (!at_once) begin
      @(posedge clk);
      #0.1;
    end
    cmd_valid      = 1'b1;
    cmd.op         = op;
    cmd.conn       = CONN_W'(conn);
    cmd.info       = info;
    command_waited = 0;
    do begin
      @(posedge clk);
      command_waited++;
    end while (!(cmd_ready && !rst) && command_waited < 40000);
    #0.1;
    cmd_valid = 1'b0;
    cmd       = table_cmd_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    if (!cmd_rsp_valid) violation("command", $sformatf("%s of %0d: no cmd_rsp in the cycle after the transfer", op.name(), conn));
    else if (cmd_rsp.conn != CONN_W'(conn))
      violation("command", $sformatf("%s of %0d: cmd_rsp for connection %0d", op.name(), conn, cmd_rsp.conn));
    ok = cmd_rsp.ok;
    @(posedge clk);
    #0.1;
    if (cmd_rsp_valid) violation("command", $sformatf("%s of %0d: cmd_rsp longer than one cycle", op.name(), conn));
  endtask

  int command_mismatches = 0;

  task automatic install(input int conn, input conn_info_t info, output bit ok, input bit at_once = 0);
    bit expected;
    expected = model_install(conn, info);
    command(TABLE_INSERT, conn, info, ok, at_once);
    if (ok != expected) begin
      command_mismatches++;
      violation("command", $sformatf("install of %0d answered ok %b, expected %b", conn, ok, expected));
    end
  endtask

  task automatic remove(input int conn, output bit ok);
    bit expected;
    expected = model_remove(conn);
    command(TABLE_REMOVE, conn, '0, ok);
    if (ok != expected) begin
      command_mismatches++;
      violation("command", $sformatf("remove of %0d answered ok %b, expected %b", conn, ok, expected));
    end
  endtask

  int reg_outstanding = 0;

  always @(posedge clk)
    if (reg_rsp_valid && !rst) begin
      if (reg_outstanding == 0) violation("register bus", "reg_rsp_valid without a request");
      else reg_outstanding--;
    end

  task automatic register_access(input bit write, input logic [7:0] offset, output logic [31:0] data,
                                 output bit error);
    int waited;
    @(posedge clk);
    #0.1;
    reg_valid     = 1'b1;
    reg_req.write = write;
    reg_req.addr  = REG_BASE | 16'(offset);
    reg_req.wdata = $urandom;
    @(posedge clk);
    #0.1;
    reg_outstanding++;
    reg_valid = 1'b0;
    waited = 0;
    while (!reg_rsp_valid && waited < 80) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    data  = reg_rsp.rdata;
    error = reg_rsp.error;
    if (waited > 63) begin
      violation("register bus", $sformatf("offset 0x%02h answered after %0d cycles", offset, waited + 1));
      reg_outstanding = 0;
    end
  endtask

  function automatic string register_name(input logic [7:0] offset);
    case (offset)
      ENTRIES: return "ENTRIES";
      STASH:   return "STASH";
      REFUSED: return "REFUSED";
      SINGLE:  return "SINGLE";
      default: return "DOUBLE";
    endcase
  endfunction

  task automatic check_registers(input string text);
    logic [31:0] value[5];
    logic [31:0] expected[5];
    bit          error, ok;
    string       seen;
    expected = '{model_entries(), stash_members.size(), model_refused, model_single, model_double};
    ok   = 1;
    seen = "";
    for (int i = 0; i < 5; i++) begin
      register_access(0, 8'(4 * i), value[i], error);
      if (error || value[i] != expected[i]) ok = 0;
      seen = {seen, $sformatf(" %s %0d", register_name(8'(4 * i)), value[i])};
      if (value[i] != expected[i]) seen = {seen, $sformatf(" (expected %0d)", expected[i])};
    end
    report(ok, {text, ":", seen});
  endtask

  // ===================================================================================
  // SEQUENCE HELPERS
  // ===================================================================================
  task automatic wait_ports_idle();
    bit busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (lookup_queue[p].size() > 0 || lookup_flight[p].size() > 0 || info_queue[p].size() > 0 ||
            info_flight[p].size() > 0)
          busy = 1;
    end while (busy);
    repeat (4) @(posedge clk);
  endtask

  function automatic void queue_lookup(input int port, input tuple_t tuple, input bit expect_miss = 0);
    lookup_item_t item;
    item.tuple       = tuple;
    item.check       = 1;
    item.expect_miss = expect_miss;
    item.answer      = '{default: 0};
    lookup_queue[port].push_back(item);
  endfunction

  function automatic void queue_info(input int port, input int conn, input bit expect_invalid = 0);
    info_item_t item;
    item.conn           = conn;
    item.check          = 1;
    item.expect_invalid = expect_invalid;
    info_queue[port].push_back(item);
  endfunction

  // Every installed tuple and about a quarter as many fresh ones are looked up on the four ports
  task automatic sweep_lookups(input string text, output real cycles_per_lookup);
    int     count, order[$];
    void'(fresh_violations("lookup"));
    lookups_frozen     = 1;
    first_lookup_taken = -1;
    lookups_taken      = 0;
    extra_reads        = 0;
    for (int c = 0; c < CONNS; c++) if (installed[c]) order.push_back(c);
    order.shuffle();
    count = 0;
    foreach (order[i]) begin
      queue_lookup(count % PORTS, record[order[i]].tuple);
      count++;
      if ($urandom_range(0, 3) == 0) begin
        queue_lookup(count % PORTS, random_tuple());
        count++;
      end
    end
    wait_ports_idle();
    lookups_frozen = 0;
    cycles_per_lookup = lookups_taken > 1 ? real'(last_lookup_taken - first_lookup_taken) / (lookups_taken - 1) : 0.0;
    report(fresh_violations("lookup") == 0,
           $sformatf("%s: %0d lookups on four ports, every hit with its connection and generation, every miss missed",
                     text, count));
  endtask

  // ===================================================================================
  // TABLE WORDS AND COUNTER READS
  // ===================================================================================
  // Table words are decoded here, apart from the unit, to compare the stored slots.
  logic [$bits(conntab_pkg::bucket_t)+7:0] probe_code;
  logic [$bits(conntab_pkg::bucket_t)-1:0] probe_data;
  logic                                    probe_single, probe_double;

  secded_dec #(.DATA_W($bits(conntab_pkg::bucket_t))) u_probe_dec (
    .code(probe_code),
    .data(probe_data),
    .single(probe_single),
    .uncorrectable(probe_double)
  );

  task automatic read_bucket(input int word, output conntab_pkg::bucket_t bucket, output bit bad);
    probe_code = dut.u_table.memory[word];
    #0.01;
    bucket = conntab_pkg::bucket_t'(probe_data);
    bad    = probe_double;
  endtask

  function automatic bit same_slot(input conntab_pkg::slot_t a, input conntab_pkg::slot_t b);
    if (!a.valid && !b.valid) return 1;
    return a.valid == b.valid && (a.conn & CONN_W'(CONNS - 1)) == (b.conn & CONN_W'(CONNS - 1)) && a.tag == b.tag;
  endfunction

  function automatic int next_free_conn(input int from);
    for (int c = from; c < CONNS; c++) if (!installed[c]) return c;
    return -1;
  endfunction

  // Counter reads are checked against bounds taken at their transfer. A refusal answered
  // at least four cycles before the transfer must be counted, and nothing counted may
  // exceed the model.
  longint tick = 0;
  longint refusal_answers[$];
  logic [31:0] counter_last[3];
  bit          counter_watch = 0;
  int          counter_base[3];
  int          counter_reads = 0;
  int          counter_faults = 0;
  int          reads_on_event = 0;
  int          reads_after_event = 0;
  bit          event_last = 0;
  string       counter_fault_text = "";

  typedef struct {
    int     index;
    int     lower;
    int     upper;
  } counter_read_t;

  counter_read_t counter_flight[$];

  always @(posedge clk) begin
    counter_read_t item;
    int            answered;
    tick++;
    if (rst) begin
      counter_flight.delete();
      event_last = 0;
    end else begin
      if (reg_rsp_valid && counter_flight.size() > 0) begin
        item = counter_flight.pop_front();
        counter_reads++;
        if (reg_rsp.error || reg_rsp.rdata < 32'(item.lower) || reg_rsp.rdata > 32'(item.upper) ||
            reg_rsp.rdata < counter_last[item.index]) begin
          if (counter_faults == 0)
            counter_fault_text = $sformatf("%s read %0d at %0.3f ns, expected %0d to %0d, %0d before, error %b",
                                           register_name(8'(REFUSED + 4 * item.index)), reg_rsp.rdata, $realtime,
                                           item.lower, item.upper, counter_last[item.index], reg_rsp.error);
          counter_faults++;
        end
        counter_last[item.index] = reg_rsp.rdata;
      end

      if (counter_watch && cmd_rsp_valid && !cmd_rsp.ok) refusal_answers.push_back(tick);

      if (counter_watch && reg_valid && !reg_req.write && reg_req.addr[7:0] >= REFUSED && reg_req.addr[7:0] <= DOUBLE) begin
        item.index = (int'(reg_req.addr[7:0]) - int'(REFUSED)) / 4;
        answered = 0;
        foreach (refusal_answers[i]) if (refusal_answers[i] <= tick - 4) answered++;
        case (item.index)
          0: begin item.lower = counter_base[0] + answered; item.upper = model_refused; end
          1: begin item.lower = counter_base[1];            item.upper = model_single;  end
          default: begin item.lower = model_double;         item.upper = model_double;  end
        endcase
        counter_flight.push_back(item);
        if (dut.u_maint.count_valid) reads_on_event++;
        if (event_last) reads_after_event++;
      end
      event_last = dut.u_maint.count_valid;
    end
  end

  task automatic watch_counters(input int refused_base, input int single_base);
    counter_base      = '{refused_base, single_base, 0};
    counter_last      = '{default: 0};
    counter_reads     = 0;
    counter_faults    = 0;
    reads_on_event    = 0;
    reads_after_event = 0;
    refusal_answers.delete();
    counter_fault_text = "";
    counter_watch     = 1;
  endtask

  tuple_t pair[$];              // tuples on one bucket pair
  int     pair_conns[$];
  bit     counters_reading = 0;

  // Refused installs on the full bucket pair, every other one after a single error in its
  // table 0 bucket
  task automatic refused_installs(input int word0, output int refusals, output int singles);
    bit ok;
    counters_reading = 1;
    refusals = 0;
    singles  = 0;
    for (int i = 16; i < 40; i++) begin
      if (i % 2) begin
        dut.u_table.memory[word0][20 + i] = ~dut.u_table.memory[word0][20 + i];
        model_single++;
        singles++;
      end
      install(next_free_conn(0), random_info(pair[i]), ok);
      refusals += !ok;
      repeat ($urandom_range(40, 60)) @(posedge clk);
    end
    counters_reading = 0;
  endtask

  // The three counters in turn, one read every other cycle with a cycle more now and then
  initial begin
    logic [31:0] value;
    bit          error;
    int          shift;
    shift = 0;
    forever begin
      wait (counters_reading);
      register_access(0, 8'(REFUSED + 4 * (shift % 3)), value, error);
      shift++;
      if (shift % 7 == 0) @(posedge clk);
    end
  end

  // Two bits of a table word are flipped after the engine has read it once in a command,
  // found as a table 1 read one to four cycles after the read of the table 0 bucket.
  bit inject_armed = 0;
  bit injected = 0;
  bit reread = 0;
  int inject_word0, inject_word1;

  initial begin
    longint read0_tick;
    int     waited;
    forever begin
      wait (inject_armed);
      read0_tick = -100;
      injected   = 0;
      reread     = 0;
      waited     = 0;
      while (!reread && waited < 2000) begin
        @(negedge clk);
        waited++;
        if (dut.u_table.read && int'(dut.u_table.read_addr) == inject_word0) read0_tick = tick;
        else if (dut.u_table.read && int'(dut.u_table.read_addr) == inject_word1) begin
          if (injected) reread = 1;
          else if (tick - read0_tick <= 4) begin
            @(posedge clk);
            #0.2;
            dut.u_table.memory[inject_word1][5] = ~dut.u_table.memory[inject_word1][5];
            dut.u_table.memory[inject_word1][9] = ~dut.u_table.memory[inject_word1][9];
            injected = 1;
          end
        end
      end
      inject_armed = 0;
    end
  end

  // TABLE 1 INSTALLS KEEP THE OTHER WAYS
  // Ten tuples on one bucket pair fill both buckets and two stash entries. A table 1
  // member is removed and a new tuple installed into its way, once for every way.
  task automatic check_table1_installs();
    conntab_pkg::bucket_t before0, before1, after0, after1;
    conntab_pkg::slot_t   expected_slot;
    conntab_pkg::stash_t [conntab_pkg::STASH-1:0] stash_before;
    bit                   ok, bad, kept;
    int                   word0, word1, spare, taken, moved;
    string                seen;
    tuple_t               base;

    find_kernel(0);
    base = random_tuple();
    pair.delete();
    pair.push_back(base);
    for (int i = 1; i < 40; i++) pair.push_back(aimed_tuple(base));
    word0 = bucket0(base);
    word1 = BUCKETS + bucket1(base);
    pair_conns.delete();
    spare = 0;
    for (int i = 0; i < 10; i++) begin
      spare = next_free_conn(spare);
      install(spare, random_info(pair[i]), ok);
      pair_conns.push_back(spare);
    end
    report(command_mismatches == 0 && table0_members[word0].size() == WAYS &&
           table1_members[word1 - BUCKETS].size() == WAYS && stash_members.size() == 2,
           $sformatf("ten tuples on buckets %0d and %0d: four in each bucket, two in the stash", word0, word1 - BUCKETS));

    kept  = 1;
    taken = 10;
    seen  = "";
    for (int way = 0; way < WAYS; way++) begin
      read_bucket(word1, before1, bad);
      remove(int'(before1[way].conn), ok);
      kept &= ok;
      read_bucket(word0, before0, bad);
      read_bucket(word1, before1, bad);
      stash_before = dut.u_maint.stash;
      spare = next_free_conn(0);
      install(spare, random_info(pair[taken]), ok);
      pair_conns.push_back(spare);
      taken++;
      read_bucket(word0, after0, bad);
      read_bucket(word1, after1, bad);
      kept &= ok && !bad && where_of[spare] == WHERE_TABLE1 && after0 == before0 && dut.u_maint.stash == stash_before;
      expected_slot = '{valid: 1'b1, conn: CONN_W'(spare), tag: tag_of(pair[taken - 1])};
      moved = 0;
      for (int w = 0; w < WAYS; w++)
        if (!same_slot(after1[w], w == way ? expected_slot : before1[w])) moved++;
      kept &= moved == 0;
      seen = {seen, $sformatf(" %0d", moved)};
    end
    report(kept, $sformatf("install into a freed way of table 1 bucket %0d, each way once: table 0 bucket, stash and the other ways unchanged (ways differing:%s)",
                           word1 - BUCKETS, seen));
    lookups_frozen = 1;
    foreach (pair_conns[i]) if (installed[pair_conns[i]]) queue_lookup(i % PORTS, record[pair_conns[i]].tuple);
    wait_ports_idle();
    lookups_frozen = 0;
    report(fresh_violations("lookup") == 0, "every member of the bucket pair found after the installs into table 1");
    check_registers("registers after the installs into table 1");
  endtask

  // COUNTER READS MEETING EVENTS
  // The stash is filled, so every further install on the pair is refused. Every other
  // refusal also meets a single error in the table 0 bucket. The counters are read in
  // every allowed slot meanwhile.
  task automatic check_counter_events();
    bit  ok;
    int  spare, word0, refusals, singles;

    word0 = bucket0(pair[0]);
    spare = next_free_conn(0);
    install(spare, random_info(pair[14]), ok);
    spare = next_free_conn(0);
    install(spare, random_info(pair[15]), ok);
    report(ok && stash_members.size() == STASH_SLOTS, "stash filled from the bucket pair");
    check_registers("registers before the counter reads");

    watch_counters(model_refused, model_single);
    refused_installs(word0, refusals, singles);
    counter_watch = 0;
    repeat (20) @(posedge clk);
    report(counter_faults == 0 && counter_reads > 200,
           $sformatf("%0d counter reads every other cycle during %0d refused installs and %0d single errors: each read within its bounds, never falling%s",
                     counter_reads, refusals, singles, counter_faults == 0 ? "" : {" (", counter_fault_text, ")"}));
    report(reads_on_event > 0 && reads_after_event > 0,
           $sformatf("counter reads in the cycle of an event (%0d) and in the cycle after (%0d)", reads_on_event, reads_after_event));
    check_registers("counts exact after the reads that met events");
  endtask

  // DOUBLE ERROR BETWEEN THE READS OF A REMOVE
  // A table 1 member of the full pair is removed while its bucket gets a double error
  // after the first read. The other three table 1 members are lost with the bucket and
  // reported. The removed connection ends either answered removed or reported lost.
  task automatic check_double_in_remove();
    conntab_pkg::bucket_t after1;
    bit  ok, bad, clean;
    int  word0, word1, victim, reports_ok;
    int  lost_members[$];
    real rate;

    word0 = bucket0(pair[0]);
    word1 = BUCKETS + bucket1(pair[0]);
    lost_members = table1_members[word1 - BUCKETS];
    victim = lost_members[$urandom_range(0, lost_members.size() - 1)];
    errors_reported.delete();
    error_reports = 0;
    model_double++;
    inject_word0 = word0;
    inject_word1 = word1;
    inject_armed = 1;
    command(TABLE_REMOVE, victim, '0, ok);
    wait (!inject_armed);
    repeat (100) @(posedge clk);
    report(injected && reread, $sformatf("double error placed in table 1 bucket %0d between the two reads of a remove", word1 - BUCKETS));

    reports_ok = 1;
    foreach (lost_members[i])
      if (lost_members[i] != victim && !(errors_reported.exists(lost_members[i]) && errors_reported[lost_members[i]] == 1))
        reports_ok = 0;
    if (error_reports != lost_members.size() - 1 + (errors_reported.exists(victim) ? 1 : 0)) reports_ok = 0;
    if (ok == errors_reported.exists(victim)) reports_ok = 0;
    report(reports_ok, $sformatf("remove of %0d answered ok %b, its bucket lost: the other %0d table 1 members reported once each, %0d reports in all",
                                 victim, ok, lost_members.size() - 1, error_reports));
    foreach (lost_members[i]) model_forget(lost_members[i]);

    read_bucket(word1, after1, bad);
    clean = !bad;
    for (int w = 0; w < WAYS; w++) if (after1[w].valid) clean = 0;
    report(clean, $sformatf("table 1 bucket %0d empty and without error after the remove", word1 - BUCKETS));
    foreach (lost_members[i]) queue_info(i % PORTS, lost_members[i], 1);
    wait_ports_idle();
    report(fresh_violations("constants") == 0, "records of the removed and lost connections read not valid");
    sweep_lookups("after the double error during a remove, every other connection", rate);
    check_registers("registers after the double error during a remove");
  endtask

  // DOUBLE ERROR BETWEEN THE READS OF AN INSTALL
  // Five tuples on a new pair leave three slots in table 0 and two in table 1, so the
  // sixth goes to table 1. Its bucket gets a double error after the first read.
  task automatic check_double_in_install();
    conntab_pkg::bucket_t after1;
    bit  ok, bad, clean, reports_ok, new_lost;
    int  word0, word1, newcomer, spare;
    int  lost_members[$], kept_members[$];
    real rate;
    tuple_t base;
    conn_info_t newcomer_info;

    base = random_tuple();
    pair.delete();
    pair.push_back(base);
    for (int i = 1; i < 6; i++) pair.push_back(aimed_tuple(base));
    word0 = bucket0(base);
    word1 = BUCKETS + bucket1(base);
    spare = 0;
    for (int i = 0; i < 5; i++) begin
      spare = next_free_conn(spare);
      install(spare, random_info(pair[i]), ok);
    end
    lost_members = table1_members[word1 - BUCKETS];
    kept_members = table0_members[word0];
    report(command_mismatches == 0 && kept_members.size() == 3 && lost_members.size() == 2,
           $sformatf("five tuples on buckets %0d and %0d: three in table 0, two in table 1", word0, word1 - BUCKETS));

    newcomer = next_free_conn(0);
    newcomer_info = random_info(pair[5]);
    errors_reported.delete();
    error_reports = 0;
    model_double++;
    inject_word0 = word0;
    inject_word1 = word1;
    inject_armed = 1;
    install(newcomer, newcomer_info, ok);
    wait (!inject_armed);
    repeat (100) @(posedge clk);
    report(injected && reread, $sformatf("double error placed in table 1 bucket %0d between the two reads of an install", word1 - BUCKETS));

    new_lost = errors_reported.exists(newcomer);
    reports_ok = ok && error_reports == lost_members.size() + new_lost;
    foreach (lost_members[i])
      if (!(errors_reported.exists(lost_members[i]) && errors_reported[lost_members[i]] == 1)) reports_ok = 0;
    if (new_lost && errors_reported[newcomer] != 1) reports_ok = 0;
    report(reports_ok, $sformatf("install of %0d answered ok %b, its bucket lost: the %0d earlier table 1 members reported once each, %0d reports in all",
                                 newcomer, ok, lost_members.size(), error_reports));
    foreach (lost_members[i]) model_forget(lost_members[i]);
    if (new_lost && installed[newcomer]) model_forget(newcomer);

    read_bucket(word1, after1, bad);
    clean = !bad;
    for (int w = 0; w < WAYS; w++)
      if (after1[w].valid && !(installed[newcomer] && (after1[w].conn & CONN_W'(CONNS - 1)) == CONN_W'(newcomer) &&
                               after1[w].tag == tag_of(pair[5])))
        clean = 0;
    report(clean, $sformatf("table 1 bucket %0d holds no slot but the new one and no error after the install", word1 - BUCKETS));
    foreach (lost_members[i]) queue_info(i % PORTS, lost_members[i], 1);
    queue_info(3, newcomer, !installed[newcomer]);
    wait_ports_idle();
    report(fresh_violations("constants") == 0, "records of the lost connections read not valid, the new one as installed");
    sweep_lookups("after the double error during an install, every other connection", rate);
    check_registers("registers after the double error during an install");
  endtask

  // COUNTER READS DURING THE CLEARING
  task automatic check_counters_in_clearing();
    logic [31:0] value;
    bit    ok, error, counts_before;
    int    reads, faults, victim;
    string seen;

    counts_before = model_refused > 0 && model_single > 0 && model_double > 0;
    @(posedge clk);
    #2.9 rst = 1;
    repeat (5) @(posedge clk);
    model_clear();
    #1.3 rst = 0;
    reads  = 0;
    faults = 0;
    seen   = "";
    for (int i = 0; 2 * i < CLEAR_CYCLES + 400; i++) begin
      register_access(0, 8'(REFUSED + 4 * (i % 3)), value, error);
      reads++;
      if (error || value != 0) begin
        if (faults == 0) seen = $sformatf(", first %s %0d error %b at read %0d", register_name(8'(REFUSED + 4 * (i % 3))), value, error, i);
        faults++;
      end
    end
    report(counts_before && faults == 0,
           $sformatf("%0d counter reads every other cycle from the end of the reset to past the clearing, all zero%s", reads, seen));

    victim = $urandom_range(0, CONNS - 1);
    install(victim, random_info(random_tuple()), ok);
    dut.u_info.memory[victim][7] = ~dut.u_info.memory[victim][7];
    model_single++;
    queue_info(2, victim);
    wait_ports_idle();
    repeat (200) @(posedge clk);
    check_registers("counts exact after the clearing and one single error");
  endtask

  // ===================================================================================
  // SEQUENCE
  // ===================================================================================
  initial begin
    bit          ok, error;
    logic [31:0] value;
    int          accepted, refused, conn, count, bit_index, victim, lost[$];
    real         rate;
    tuple_t      base, aimed[$];
    conn_info_t  info;
    logic [181:0] saved_record;
    logic [107:0] saved_bucket;

    // RESET AND CLEARING
    #0.1 rst = 1;
    repeat (10) @(posedge clk);
    #1.7 rst = 0;
    queue_lookup(0, random_tuple(), 1);
    queue_info(1, 5, 1);
    repeat (200) @(posedge clk);
    report(lookup_queue[0].size() == 0 && lookup_flight[0].size() == 0 && info_flight[1].size() == 0,
           "lookup and constants read during the clearing answered with a miss and not valid");
    base = random_tuple();
    install(7, random_info(base), ok);
    report(ok && command_waited + 200 >= CLEAR_CYCLES - 400 && command_waited + 200 <= CLEAR_CYCLES + 400,
           $sformatf("install offered during the clearing taken %0d cycles after the reset (clearing %0d)",
                     command_waited + 200, CLEAR_CYCLES));
    remove(7, ok);
    report(ok, "remove of the first install");
    check_registers("registers after the clearing");
    register_access(1, ENTRIES, value, error);
    report(error, "write to ENTRIES answered with error");
    register_access(0, 8'h14, value, error);
    report(error, "read of offset 0x14 answered with error");
    register_access(0, 8'hFC, value, error);
    report(error, "read of offset 0xFC answered with error");

    // ADVERSARIAL SET ON ONE BUCKET PAIR
    find_kernel(0);
    base = random_tuple();
    aimed.delete();
    aimed.push_back(base);
    for (int i = 1; i < 14; i++) aimed.push_back(aimed_tuple(base));
    accepted = 0;
    foreach (aimed[i]) begin
      if (bucket0(aimed[i]) != bucket0(base) || bucket1(aimed[i]) != bucket1(base))
        violation("testbench", "aimed tuple outside the bucket pair");
      install(100 + i, random_info(aimed[i]), ok);
      accepted += ok;
    end
    report(accepted == 2 * WAYS + STASH_SLOTS && model_refused == 14 - accepted,
           $sformatf("14 tuples on buckets %0d and %0d: %0d accepted, the rest refused", bucket0(base), bucket1(base), accepted));
    check_registers("registers with both buckets and the stash full");
    foreach (aimed[i]) queue_lookup(i % PORTS, aimed[i]);
    lookups_frozen = 1;
    wait_ports_idle();
    lookups_frozen = 0;
    report(fresh_violations("lookup") == 0, "lookups of the aimed set: accepted ones hit, refused ones miss");
    for (int i = 0; i < 14; i++) remove(100 + i, ok);

    // SHARED TAGS
    // Twelve tuples with equal buckets and equal tag make every one a candidate of the others.
    find_kernel(1);
    base = random_tuple();
    aimed.delete();
    aimed.push_back(base);
    for (int i = 1; i < 13; i++) aimed.push_back(aimed_tuple(base));
    for (int i = 0; i < 12; i++) install(200 + i, random_info(aimed[i]), ok);
    lookups_frozen = 1;
    for (int i = 0; i < 13; i++) begin
      queue_lookup(i % PORTS, aimed[i]);
      wait_ports_idle();
    end
    lookups_frozen = 0;
    report(fresh_violations("lookup") == 0 && fresh_violations("lookup latency") == 0,
           "twelve shared tags, one lookup at a time: each hit after its candidate reads, the thirteenth tuple misses after twelve");
    for (int i = 0; i < 12; i++) remove(200 + i, ok);
    check_registers("registers after removing the aimed sets");

    // EVERY CONNECTION INSTALLED
    refused = 0;
    for (int c = 0; c < CONNS; c++) begin
      install(c, random_info(random_tuple()), ok);
      refused += !ok;
    end
    report(refused == 0 && command_mismatches == 0,
           $sformatf("%0d random tuples installed, %0d refused, %0d in the stash", CONNS, refused, stash_members.size()));
    check_registers("registers with every connection installed");
    sweep_lookups("full table", rate);
    report(last_lookup_taken - first_lookup_taken <= 4 * (lookups_taken - 1) + 8 * extra_reads,
           $sformatf("four parsers at once: %0.3f cycles a lookup, %0d extra candidate reads", rate, extra_reads));
    lookups_frozen = 1;
    for (int i = 0; i < 64; i++) begin
      queue_lookup(i % PORTS, i % 2 ? record[$urandom_range(0, CONNS - 1)].tuple : random_tuple());
      wait_ports_idle();
    end
    lookups_frozen = 0;
    report(violation_count("lookup latency") == 0,
           $sformatf("answer times of %0d lookups alone in the pipeline: 9, 12, 17 and 8 more per further candidate",
                     lookups_alone));

    // CONSTANTS
    for (int i = 0; i < 4 * CONNS; i++) queue_info(i % PORTS, $urandom_range(0, CONNS - 1));
    if (VARIANT == 0)
      for (int i = 0; i < 16; i++) queue_info(i % PORTS, CONNS + $urandom_range(0, CONNS - 1), 1);
    info_served = '{default: 0};
    wait_ports_idle();
    report(fresh_violations("constants") == 0 && info_served[0] == info_served[1] && info_served[1] == info_served[2] &&
           info_served[2] == info_served[3],
           $sformatf("%0d constants reads, as many on each of the four ports, exact 3 cycles after the transfer", info_checked));

    // REMOVE AND REINSTALL
    count = 0;
    for (int c = 0; c < CONNS; c += 2) begin
      remove(c, ok);
      count += ok;
    end
    remove(0, ok);
    report(!ok, "second remove of a connection refused");
    install(1, random_info(random_tuple()), ok);
    report(!ok, "install on a valid record refused");
    if (VARIANT == 0) begin
      install(CONNS + 5, random_info(random_tuple()), ok);
      report(!ok, "install of a number beyond the variant refused");
      remove(CONNS + 3, ok);
      report(!ok, "remove of a number beyond the variant refused");
    end
    for (int i = 0; i < 64; i++) queue_info(i % PORTS, 2 * i, 1);
    wait_ports_idle();
    report(fresh_violations("constants") == 0, "removed connections read not valid");
    for (int c = 0; c < CONNS; c += 2) install(c, random_info(random_tuple()), ok);
    sweep_lookups("after removing and reinstalling half", rate);
    report(command_mismatches == 0 && count == CONNS / 2, $sformatf("%0d removed and reinstalled with new tuples and generations", count));
    check_registers("registers after the reinstall");

    // SINGLE ERRORS
    // Bits are flipped in the RAM contents by hierarchical reference, at the table word
    // address or the connection number, without a new code.
    victim = $urandom_range(0, CONNS - 1);
    saved_record = dut.u_info.memory[victim];
    bit_index = $urandom_range(0, $bits(saved_record) - 1);
    dut.u_info.memory[victim][bit_index] = ~dut.u_info.memory[victim][bit_index];
    model_single++;
    queue_lookup(0, record[victim].tuple);
    queue_info(1, victim);
    lookups_frozen = 1;
    wait_ports_idle();
    lookups_frozen = 0;
    repeat (200) @(posedge clk);
    report(dut.u_info.memory[victim] == saved_record && fresh_violations("lookup") == 0 && fresh_violations("constants") == 0,
           $sformatf("record %0d with bit %0d flipped read correctly and written back", victim, bit_index));

    victim = $urandom_range(0, CONNS - 1);
    conn = where_of[victim] == WHERE_TABLE1 ? BUCKETS + home1[victim] : home0[victim];
    if (where_of[victim] == WHERE_STASH) conn = home0[victim];
    saved_bucket = dut.u_table.memory[conn];
    bit_index = $urandom_range(0, $bits(saved_bucket) - 1);
    dut.u_table.memory[conn][bit_index] = ~dut.u_table.memory[conn][bit_index];
    model_single++;
    queue_lookup(2, record[victim].tuple);
    lookups_frozen = 1;
    wait_ports_idle();
    lookups_frozen = 0;
    repeat (200) @(posedge clk);
    report(dut.u_table.memory[conn] == saved_bucket && fresh_violations("lookup") == 0,
           $sformatf("table word %0d with bit %0d flipped read correctly and written back", conn, bit_index));
    check_registers("registers after two single errors");

    // SINGLE ERRORS FOUND BY THE SCRUB
    victim = $urandom_range(0, CONNS - 1);
    saved_record = dut.u_info.memory[victim];
    dut.u_info.memory[victim][3] = ~dut.u_info.memory[victim][3];
    conn = $urandom_range(0, 2 * BUCKETS - 1);
    saved_bucket = dut.u_table.memory[conn];
    dut.u_table.memory[conn][50] = ~dut.u_table.memory[conn][50];
    model_single += 2;
    repeat (2 * SCRUB_PASS) @(posedge clk);
    report(dut.u_info.memory[victim] == saved_record && dut.u_table.memory[conn] == saved_bucket,
           $sformatf("scrub corrected record %0d and table word %0d within two passes of %0d cycles", victim, conn, SCRUB_PASS));
    check_registers("registers after the scrub");

    // DOUBLE ERROR IN A RECORD
    victim = $urandom_range(0, CONNS - 1);
    errors_reported.delete();
    error_reports = 0;
    dut.u_info.memory[victim][0] = ~dut.u_info.memory[victim][0];
    dut.u_info.memory[victim][1] = ~dut.u_info.memory[victim][1];
    model_double++;
    queue_lookup(3, record[victim].tuple, 1);
    wait_ports_idle();
    repeat (3 * SCRUB_PASS / 2) @(posedge clk);
    report(error_reports == 1 && errors_reported.exists(victim),
           $sformatf("double error in record %0d reported once on error_conn (%0d reports)", victim, error_reports));
    model_forget(victim);
    queue_info(0, victim, 1);
    wait_ports_idle();
    sweep_lookups($sformatf("after the loss of record %0d, every other connection", victim), rate);
    report(fresh_violations("constants") == 0, "lost record reads not valid, others unchanged");
    check_registers("registers after a double error in a record");
    install(victim, random_info(random_tuple()), ok);
    report(ok, "connection of the lost record installed again");

    // DOUBLE ERROR IN A BUCKET
    // The bucket with the most slots is chosen, and error_ready is held low while it is handled.
    conn = 0;
    for (int b = 0; b < BUCKETS; b++)
      if (table1_members[b].size() > table1_members[conn].size()) conn = b;
    lost = table1_members[conn];
    errors_reported.delete();
    error_reports = 0;
    error_ready = 0;
    dut.u_table.memory[BUCKETS + conn][5] = ~dut.u_table.memory[BUCKETS + conn][5];
    dut.u_table.memory[BUCKETS + conn][9] = ~dut.u_table.memory[BUCKETS + conn][9];
    model_double++;
    repeat (SCRUB_PASS) @(posedge clk);
    report(error_valid && error_reports == 0, "error_valid held while error_ready is low");
    error_ready = 1;
    repeat (2 * SCRUB_PASS) @(posedge clk);
    ok = error_reports == lost.size();
    foreach (lost[i]) if (!errors_reported.exists(lost[i])) ok = 0;
    report(ok, $sformatf("double error in table 1 bucket %0d reported its %0d connections, each once (%0d reports)",
                         conn, lost.size(), error_reports));
    foreach (lost[i]) model_forget(lost[i]);
    sweep_lookups("after the loss of a bucket, every other connection", rate);
    for (int i = 0; i < lost.size(); i++) queue_info(i % PORTS, lost[i], 1);
    wait_ports_idle();
    report(fresh_violations("constants") == 0, "records of the lost bucket read not valid");
    check_registers("registers after a double error in a bucket");

    // RESET IN MID-TRAFFIC
    for (int i = 0; i < 400; i++) begin
      queue_lookup(i % PORTS, record[$urandom_range(0, CONNS - 1)].tuple);
      queue_info(i % PORTS, $urandom_range(0, CONNS - 1));
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (lookup_queue[p][i]) lookup_queue[p][i].check = 0;
      foreach (info_queue[p][i]) info_queue[p][i].check = 0;
    end
    repeat ($urandom_range(100, 300)) @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    cmd.op    = TABLE_INSERT;
    cmd.conn  = CONN_W'(CONNS - 1);
    cmd.info  = random_info(random_tuple());
    repeat ($urandom_range(5, 40)) @(posedge clk);
    #2.9 rst = 1;
    cmd_valid = 0;
    repeat (5) @(posedge clk);
    model_clear();
    for (int p = 0; p < PORTS; p++) begin
      lookup_queue[p].delete();
      info_queue[p].delete();
    end
    conn = $urandom_range(0, CONNS - 1);
    info = random_info(random_tuple());
    queue_lookup(0, record[conn].tuple, 1);
    queue_info(3, conn, 1);
    repeat (2) @(posedge clk);
    #3.1;
    fork
      #1.3 rst = 0;
      install(conn, info, ok, 1);
    join
    report(ok && fresh_violations("lookup") == 0 && fresh_violations("constants") == 0,
           "lookup, constants read and install offered in the first cycle after the reset: miss, not valid, installed");
    sweep_lookups("after the reset, only the new connection", rate);
    queue_lookup(1, base, 1);
    wait_ports_idle();
    check_registers("registers after the reset");

    // TABLE 1 WRITES AND COUNTER PORT
    check_table1_installs();
    check_counter_events();
    check_double_in_remove();
    check_double_in_install();
    check_counters_in_clearing();

    // SUMMARY
    report_rule("reset outputs", "every ready and valid low at each edge in reset");
    report_rule("command", "every command answered in the next cycle with its connection and the expected ok");
    report_rule("register bus", "every register request answered once within 64 cycles");
    report_rule("testbench", "aimed tuples on their bucket pair");
    $display("latencies seen (cycles: lookups):");
    foreach (latency_seen[l]) $display("  %0d: %0d", l, latency_seen[l]);
    $display("DONE %s_tb at %0.3f us", NAME, $realtime / 1us);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time limit reached", NAME);
    $finish;
  end
endmodule
