// Receive parser between a frame source, lookup and transport models and a host that stalls.
`timescale 1ns/1ps

module rx_parser_tb;
  import toe_pkg::*;

  localparam logic [47:0] STATION = 48'h0211_2233_4455;
  localparam logic [47:0] PEER_MAC = 48'h0266_7788_99AA;
  localparam logic [31:0] LOCAL_IP = 32'h0A00_0001;

  // REGISTER OFFSETS
  localparam logic [7:0] OFFLOADED      = 8'h00;
  localparam logic [7:0] RAW            = 8'h04;
  localparam logic [7:0] CHECKSUM_DROPS = 8'h08;
  localparam logic [7:0] ROOM_DROPS     = 8'h0C;
  localparam logic [7:0] BYTES          = 8'h10;
  localparam logic [7:0] FILTERED       = 8'h14;

  logic clk = 0;
  logic rst = 1;

  always #5.5555 clk = ~clk;

  // DUT
  logic         frame_valid = 0;
  logic         frame_ready;
  word_t        frame = '0;
  logic         lookup_valid;
  logic         lookup_ready = 0;
  lookup_req_t  lookup_req;
  logic         lookup_rsp_valid = 0;
  lookup_rsp_t  lookup_rsp = '0;
  logic         seg_valid;
  logic         seg_ready = 0;
  seg_event_t   seg;
  logic         verdict_valid = 0;
  seg_verdict_t verdict = '0;
  logic         recv_valid;
  logic         recv_ready = 0;
  word_t        recv;
  logic         reg_valid = 0;
  reg_req_t     reg_req = '0;
  logic         reg_rsp_valid;
  reg_rsp_t     reg_rsp;
  logic [47:0]  station_mac = STATION;

  rx_parser #(.VARIANT(0), .PORT(0)) dut (.*);

  // CHECK REPORTS
  task automatic report(input bit ok, input string text);
    $display("%s rx_parser: %s", ok ? "PASS" : "FAIL", text);
  endtask

  // ===================================================================================
  // FRAME BUILDER
  // ===================================================================================
  typedef byte unsigned bytes_t[$];

  typedef enum int {
    KIND_SEGMENT,   // offloaded, one seg_event
    KIND_RAW,       // whole frame to the host
    KIND_CHECKSUM,  // dropped, CHECKSUM_DROPS
    KIND_FILTERED,  // dropped, FILTERED
    KIND_LATE,      // dropped, ROOM_DROPS
    KIND_NO_ROOM    // raw, dropped for delivery room, ROOM_DROPS
  } kind_e;

  class Frame;
    bytes_t data;
    kind_e  kind;
    tuple_t tuple;
    bit     may_drop;        // delivery room may be missing
    int     room = -1;       // segment payload: 1 must find room, 0 must be refused, -1 either
    // segment
    seg_event_t event_expected;
    bytes_t payload;
    // host side, filled in once the verdict is known for a segment
    bit     resolved;
    bit     delivers;
    frame_hdr_t header;
    bytes_t host_bytes;
  endclass

  typedef struct {
    logic [47:0] destination;
    logic [15:0] ether_type;
    logic [3:0]  ihl;
    logic [15:0] fragment;
    logic [7:0]  protocol;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [3:0]  data_offset;   // 0 takes it from the options
    logic [5:0]  flags;
    logic [15:0] window;
    int          total_length_delta;
    bit          bad_ip_sum;
    bit          bad_tcp_sum;
  } spec_t;

  function automatic logic [15:0] fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [31:0] add_bytes(input logic [31:0] sum, input bytes_t data, input int first,
                                            input int count);
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    return sum;
  endfunction

  function automatic void put16(ref bytes_t data, input int at, input logic [15:0] value);
    data[at] = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t data, input int at, input logic [31:0] value);
    for (int i = 0; i < 4; i++) data[at + i] = value[31 - 8 * i -: 8];
  endfunction

  function automatic spec_t default_spec();
    spec_t spec;
    spec.destination = STATION;
    spec.ether_type = 16'h0800;
    spec.ihl = 5;
    spec.fragment = 16'h4000;
    spec.protocol = 6;
    spec.source_ip = 32'hC0A8_0000 | 32'($urandom_range(255));
    spec.destination_ip = LOCAL_IP;
    spec.source_port = 16'($urandom_range(1024, 65535));
    spec.destination_port = 16'd80;
    spec.seq = $urandom;
    spec.ack = $urandom;
    spec.data_offset = 0;
    spec.flags = 6'b010000;
    spec.window = 16'($urandom);
    spec.total_length_delta = 0;
    spec.bad_ip_sum = 0;
    spec.bad_tcp_sum = 0;
    return spec;
  endfunction

  // Ethernet, IPv4 and TCP headers with options and payload, padded to 60 bytes
  function automatic bytes_t build(input spec_t spec, input bytes_t options, input bytes_t payload);
    bytes_t data;
    int ip_header;
    int tcp_header;
    int total;
    int ip_start;
    int tcp_start;
    logic [31:0] sum;
    logic [3:0] offset;

    ip_header = 4 * spec.ihl;
    tcp_header = 20 + options.size();
    offset = spec.data_offset != 0 ? spec.data_offset : 4'(tcp_header / 4);
    total = ip_header + tcp_header + payload.size();
    ip_start = 14;
    tcp_start = 14 + ip_header;

    for (int i = 0; i < tcp_start + tcp_header; i++) data.push_back(8'h00);
    foreach (payload[i]) data.push_back(payload[i]);

    for (int i = 0; i < 6; i++) data[i] = spec.destination[47 - 8 * i -: 8];
    for (int i = 0; i < 6; i++) data[6 + i] = PEER_MAC[47 - 8 * i -: 8];
    put16(data, 12, spec.ether_type);

    data[ip_start] = {4'd4, spec.ihl};
    put16(data, ip_start + 2, 16'(total + spec.total_length_delta));
    put16(data, ip_start + 4, 16'($urandom));
    put16(data, ip_start + 6, spec.fragment);
    data[ip_start + 8] = 8'd64;
    data[ip_start + 9] = spec.protocol;
    put32(data, ip_start + 12, spec.source_ip);
    put32(data, ip_start + 16, spec.destination_ip);
    for (int i = 20; i < ip_header; i++) data[ip_start + i] = 8'h01;
    sum = add_bytes(0, data, ip_start, ip_header);
    put16(data, ip_start + 10, ~fold(sum) ^ (spec.bad_ip_sum ? 16'h0100 : 16'h0));

    put16(data, tcp_start, spec.source_port);
    put16(data, tcp_start + 2, spec.destination_port);
    put32(data, tcp_start + 4, spec.seq);
    put32(data, tcp_start + 8, spec.ack);
    data[tcp_start + 12] = {offset, 4'h0};
    data[tcp_start + 13] = {2'b00, spec.flags};
    put16(data, tcp_start + 14, spec.window);
    foreach (options[i]) data[tcp_start + 20 + i] = options[i];

    sum = 0;
    sum += spec.source_ip[31:16];
    sum += spec.source_ip[15:0];
    sum += spec.destination_ip[31:16];
    sum += spec.destination_ip[15:0];
    sum += {8'h0, spec.protocol};
    sum += 32'(tcp_header + payload.size());
    sum = add_bytes(sum, data, tcp_start, tcp_header + payload.size());
    put16(data, tcp_start + 16, ~fold(sum) ^ (spec.bad_tcp_sum ? 16'h0001 : 16'h0));

    while (data.size() < 60) data.push_back(8'h00);
    return data;
  endfunction

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'($urandom));
    return data;
  endfunction

  // ===================================================================================
  // CONNECTIONS AND THE LOOKUP MODEL
  // ===================================================================================
  typedef struct {
    tuple_t tuple;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
  } connection_t;

  connection_t connections[$];

  function automatic tuple_t tuple_of(input spec_t spec);
    tuple_t tuple;
    tuple.port = 2'd0;
    tuple.local_ip = spec.destination_ip;
    tuple.remote_ip = spec.source_ip;
    tuple.local_port = spec.destination_port;
    tuple.remote_port = spec.source_port;
    return tuple;
  endfunction

  function automatic int find_connection(input tuple_t tuple);
    foreach (connections[i]) if (connections[i].tuple == tuple) return i;
    return -1;
  endfunction

  typedef struct {
    lookup_rsp_t answer;
    longint      due;
  } answer_t;

  Frame    frames_sent[$];        // every frame, in order, until the host side is done with it
  Frame    lookups_expected[$];   // frames that may request a lookup, in order
  Frame    events_expected[$];    // segments, in order
  answer_t answers[$];
  longint  cycle = 0;
  int      lookup_ready_percent = 90;
  bit      lookup_hold = 0;
  int      lookup_requests = 0;
  int      lookup_errors = 0;

  // ===================================================================================
  // TRANSPORT MODEL
  // ===================================================================================
  typedef struct {
    seg_verdict_t verdict;
    longint       due;
  } verdict_entry_t;

  verdict_entry_t verdicts[$];
  int     seg_ready_percent = 80;
  int     verdict_delay_max = 30;
  int     events_seen = 0;
  int     event_errors = 0;
  int     room_refusals = 0;
  bit     room_refusal_allowed = 0;
  int     clamped_verdicts = 0;
  int     skipped_verdicts = 0;
  int     fin_deliveries = 0;
  int     room_errors = 0;
  bit     verdict_whole = 0;

  // Skip and length of a verdict, clamped to the event as the copy stage does
  function automatic void resolve(input Frame sent, input seg_event_t event_taken,
                                  input seg_verdict_t answer);
    int skip;
    int length;
    skip = answer.skip > event_taken.len ? int'(event_taken.len) : int'(answer.skip);
    length = answer.len > event_taken.len - skip ? int'(event_taken.len) - skip : int'(answer.len);
    sent.resolved = 1;
    sent.delivers = answer.deliver && (length != 0 || answer.fin);
    sent.header = '0;
    sent.header.conn = 16'(event_taken.conn);
    sent.header.gen = event_taken.gen;
    sent.header.fin = answer.fin;
    sent.header.seq = event_taken.seq + 32'(skip);
    sent.host_bytes.delete();
    for (int i = 0; i < length; i++) sent.host_bytes.push_back(sent.payload[skip + i]);
  endfunction

  function automatic seg_verdict_t choose_verdict(input seg_event_t event_taken);
    seg_verdict_t answer;
    answer = '0;
    answer.deliver = 1;
    answer.len = event_taken.len;
    answer.fin = event_taken.flags[0];
    if (verdict_whole) return answer;
    case ($urandom_range(9))
      0: answer.deliver = 0;
      1, 2: if (event_taken.len > 0) begin
        answer.skip = LEN_W'($urandom_range(event_taken.len));
        answer.len = event_taken.len - answer.skip;
      end
      3: if (event_taken.len > 1) answer.len = LEN_W'($urandom_range(event_taken.len - 1));
      4: begin
        answer.skip = LEN_W'($urandom_range(8));
        answer.len = event_taken.len + LEN_W'($urandom_range(1, 20));
      end
      default: ;
    endcase
    return answer;
  endfunction

  // ===================================================================================
  // MODELS ON THE CLOCK
  // ===================================================================================
  int frame_ready_errors = 0;
  int reset_output_errors = 0;
  int recv_ready_percent = 90;

  lookup_rsp_t  next_answer;
  bit           next_answer_valid;
  seg_verdict_t next_verdict;
  bit           next_verdict_valid;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (frame_ready || lookup_valid || seg_valid || recv_valid || reg_rsp_valid) reset_output_errors++;
    end else begin
      if (frame_valid && !frame_ready) frame_ready_errors++;
      model_lookup();
      model_transport();
      collect_host();
    end
    next_answer_valid = 0;
    next_verdict_valid = 0;
    if (!rst && answers.size() > 0 && answers[0].due <= cycle) begin
      next_answer = answers[0].answer;
      next_answer_valid = 1;
      void'(answers.pop_front());
    end
    if (!rst && verdicts.size() > 0 && verdicts[0].due <= cycle) begin
      next_verdict = verdicts[0].verdict;
      next_verdict_valid = 1;
      void'(verdicts.pop_front());
    end
    #0.5;
    lookup_rsp_valid = next_answer_valid;
    lookup_rsp = next_answer_valid ? next_answer : '0;
    verdict_valid = next_verdict_valid;
    verdict = next_verdict_valid ? next_verdict : '0;
    lookup_ready = !lookup_hold && ($urandom_range(99) < lookup_ready_percent);
    seg_ready = ($urandom_range(99) < seg_ready_percent);
    recv_ready = ($urandom_range(99) < recv_ready_percent);
  end

  function automatic void model_lookup();
    lookup_rsp_t answer;
    int index;
    longint due;
    if (!(lookup_valid && lookup_ready)) return;
    lookup_requests++;
    while (lookups_expected.size() > 0 && lookups_expected[0].tuple != lookup_req.tuple)
      void'(lookups_expected.pop_front());
    if (lookups_expected.size() == 0) begin
      if (lookup_errors < 4) $display("  %0t: lookup for a tuple no frame carried, or out of order", $realtime);
      lookup_errors++;
    end else begin
      void'(lookups_expected.pop_front());
    end
    index = find_connection(lookup_req.tuple);
    answer = '0;
    if (index >= 0) begin
      answer.hit = 1;
      answer.conn = connections[index].conn;
      answer.gen = connections[index].gen;
    end
    due = cycle + $urandom_range(1, 6);
    if (answers.size() > 0 && answers[answers.size() - 1].due >= due) due = answers[answers.size() - 1].due + 1;
    answers.push_back('{answer: answer, due: due});
  endfunction

  function automatic void model_transport();
    Frame sent;
    seg_verdict_t answer;
    longint due;
    seg_event_t expected;
    bit refused;
    if (!(seg_valid && seg_ready)) return;
    events_seen++;
    if (events_expected.size() == 0) begin
      if (event_errors < 4) $display("  %0t: seg_event with no segment sent", $realtime);
      event_errors++;
      return;
    end
    sent = events_expected.pop_front();
    expected = sent.event_expected;
    refused = (seg.len == 0 && seg.flags[0] == 1'b0 && (expected.len != 0 || expected.flags[0]));
    if (refused) begin
      expected.len = 0;
      expected.flags[0] = 1'b0;
      room_refusals++;
      model_counter[3]++;
      if (!room_refusal_allowed) begin
        if (event_errors < 4) $display("  %0t: payload refused for room while the host keeps up", $realtime);
        event_errors++;
      end
    end
    if (sent.room >= 0 && refused != (sent.room == 0)) begin
      if (room_errors < 4)
        $display("  %0t: seg_event len %0d for a payload of %0d bytes that must %s", $realtime, seg.len,
                 sent.event_expected.len, sent.room == 1 ? "find room" : "be refused for room");
      room_errors++;
    end
    if (seg != expected) begin
      if (event_errors < 4)
        $display("  %0t: seg_event %p, expected %p", $realtime, seg, expected);
      event_errors++;
    end
    model_counter[0]++;
    answer = choose_verdict(seg);
    if (answer.skip > seg.len || answer.len > seg.len - answer.skip) clamped_verdicts++;
    if (answer.skip != 0) skipped_verdicts++;
    resolve(sent, seg, answer);
    due = cycle + $urandom_range(1, verdict_delay_max);
    if (verdicts.size() > 0 && verdicts[verdicts.size() - 1].due >= due) due = verdicts[verdicts.size() - 1].due + 1;
    verdicts.push_back('{verdict: answer, due: due});
  endfunction

  // ===================================================================================
  // HOST SIDE
  // ===================================================================================
  word_t host_words[$];
  int    host_frames = 0;
  int    host_errors = 0;
  int    raw_drops_seen = 0;
  int    model_counter[6];   // in register order, OFFLOADED first
  int    host_word_count = 0;

  function automatic void collect_host();
    if (!(recv_valid && recv_ready)) return;
    host_word_count++;
    host_words.push_back(recv);
    if (recv.last) begin
      match_host();
      host_words.delete();
    end
  endfunction

  function automatic bit producing(input Frame sent);
    case (sent.kind)
      KIND_RAW: return 1;
      KIND_SEGMENT: return sent.delivers;
      default: return 0;
    endcase
  endfunction

  // Frames that give the host nothing are passed over. A raw frame may be missing only when
  // delivery room may have run out, and it then counts as a room drop.
  function automatic void match_host();
    Frame sent;
    frame_hdr_t header;
    bytes_t data;
    bytes_t expected;
    frame_hdr_t expected_header;

    host_frames++;
    if (host_words.size() < 2) begin
      $display("  %0t: host frame of %0d words", $realtime, host_words.size());
      host_errors++;
      return;
    end
    header = {host_words[0].data, host_words[1].data};
    for (int w = 2; w < host_words.size(); w++)
      for (int b = 0; b < 4 - (host_words[w].last ? int'(host_words[w].empty) : 0); b++)
        data.push_back(host_words[w].data[31 - 8 * b -: 8]);
    if (host_words[0].last || host_words[0].error || host_words[1].error ||
        (host_words.size() > 2 && host_words[1].last))
      host_errors++;

    while (frames_sent.size() > 0) begin
      sent = frames_sent[0];
      if (sent.kind == KIND_SEGMENT && !sent.resolved) begin
        $display("  %0t: host frame ahead of the verdict of an earlier segment", $realtime);
        host_errors++;
        return;
      end
      if (!producing(sent)) begin
        void'(frames_sent.pop_front());
        continue;
      end
      if (sent.kind == KIND_RAW) begin
        expected = sent.data;
        expected_header = '0;
        expected_header.conn = RAW_CONN;
        expected_header.raw = 1;
      end else begin
        expected = sent.host_bytes;
        expected_header = sent.header;
      end
      if (data == expected && header == expected_header) begin
        if (sent.kind == KIND_RAW) model_counter[1]++;
        if (sent.kind == KIND_SEGMENT && sent.header.fin) fin_deliveries++;
        model_counter[4] += data.size();
        void'(frames_sent.pop_front());
        return;
      end
      if (sent.kind == KIND_RAW && sent.may_drop) begin
        raw_drops_seen++;
        model_counter[3]++;
        void'(frames_sent.pop_front());
        continue;
      end
      if (host_errors < 6)
        $display("  %0t: host frame header %h with %0d bytes, expected %h with %0d bytes", $realtime, header,
                 data.size(), expected_header, expected.size());
      host_errors++;
      void'(frames_sent.pop_front());
      return;
    end
    $display("  %0t: host frame with no frame sent", $realtime);
    host_errors++;
  endfunction

  // ===================================================================================
  // FRAME SOURCE
  // ===================================================================================
  typedef struct {
    word_t  word;
    int     idle_before;  // counted up to zero before the word is offered
  } source_word_t;

  source_word_t source[$];
  real          line_time_owed = 0.0;

  always @(posedge clk) begin
    if (frame_valid && frame_ready && !rst) void'(source.pop_front());
    #0.5;
    if (source.size() > 0 && source[0].idle_before < 0) begin
      source[0].idle_before++;
      frame_valid = 0;
    end else begin
      frame_valid = (source.size() > 0);
      if (source.size() > 0) frame = source[0].word;
    end
  end

  // Frames never come faster than the wire allows. A frame with its FCS, preamble and gap
  // takes 0.72 core cycles a byte, and the fractions are carried so that minimum frames
  // average 60.48 cycles.
  function automatic void queue_words(input bytes_t data, input bit mac_error, input int gap_before);
    int words;
    int line_gap;
    source_word_t entry;
    words = (data.size() + 3) / 4;
    line_gap = int'($floor(line_time_owed));
    if (gap_before > line_gap) begin
      line_time_owed = 0.0;
    end else begin
      gap_before = line_gap;
      line_time_owed -= line_gap;
    end
    line_time_owed += (data.size() + 24) * 0.72 - words;
    for (int w = 0; w < words; w++) begin
      entry.word = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < data.size()) entry.word.data[31 - 8 * b -: 8] = data[4 * w + b];
      entry.word.last = (w == words - 1);
      entry.word.empty = entry.word.last ? 2'((4 - data.size() % 4) % 4) : 2'd0;
      entry.word.error = entry.word.last && mac_error;
      entry.idle_before = (w == 0) ? -gap_before : 0;
      source.push_back(entry);
    end
  endfunction

  function automatic Frame submit(input bytes_t data, input kind_e kind, input int gap_before = 10,
                                  input bit mac_error = 0);
    Frame sent;
    sent = new();
    sent.data = data;
    sent.kind = kind;
    sent.resolved = 0;
    sent.delivers = 0;
    sent.may_drop = room_refusal_allowed;
    frames_sent.push_back(sent);
    case (kind)
      KIND_CHECKSUM: model_counter[2]++;
      KIND_FILTERED: model_counter[5]++;
      KIND_LATE, KIND_NO_ROOM: model_counter[3]++;
      default: ;
    endcase
    queue_words(data, mac_error, gap_before);
    return sent;
  endfunction

  // A TCP frame. kind gives what the parser must make of it.
  function automatic Frame submit_tcp(input spec_t spec, input bytes_t options, input bytes_t payload,
                                      input kind_e kind, input int gap_before = 10,
                                      input bit mac_error = 0);
    Frame sent;
    int index;
    sent = submit(build(spec, options, payload), kind, gap_before, mac_error);
    sent.tuple = tuple_of(spec);
    sent.payload = payload;
    lookups_expected.push_back(sent);
    if (kind == KIND_SEGMENT) begin
      index = find_connection(sent.tuple);
      sent.event_expected.conn = connections[index].conn;
      sent.event_expected.gen = connections[index].gen;
      sent.event_expected.seq = spec.seq;
      sent.event_expected.ack = spec.ack;
      sent.event_expected.window = spec.window;
      sent.event_expected.flags = spec.flags;
      sent.event_expected.len = LEN_W'(payload.size());
      events_expected.push_back(sent);
    end
    return sent;
  endfunction

  function automatic spec_t connection_spec(input int index);
    spec_t spec;
    spec = default_spec();
    spec.source_ip = connections[index].tuple.remote_ip;
    spec.destination_ip = connections[index].tuple.local_ip;
    spec.source_port = connections[index].tuple.remote_port;
    spec.destination_port = connections[index].tuple.local_port;
    return spec;
  endfunction

  function automatic bytes_t random_options();
    bytes_t options;
    case ($urandom_range(5))
      0: options = {8'h01, 8'h01, 8'h08, 8'h0A, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
                    8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
      1: options = {8'h02, 8'h04, 8'h05, 8'hB4};
      2: options = {8'h02, 8'h04, 8'h05, 8'hB4, 8'h00, 8'hAA, 8'hBB, 8'hCC};
      3: options = {8'h01, 8'h01, 8'h01, 8'h01};
      4: options = {8'h01, 8'h01, 8'h05, 8'h0A, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
                    8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
      default: ;
    endcase
    return options;
  endfunction

  // ===================================================================================
  // CRAFTED FRAMES
  // ===================================================================================
  // Both checksum fields of a built frame with IHL 5, recomputed after its bytes were changed
  function automatic void refresh_sums(ref bytes_t data);
    int total;
    logic [31:0] sum;
    put16(data, 24, 16'h0);
    put16(data, 24, ~fold(add_bytes(0, data, 14, 20)));
    total = int'({data[16], data[17]});
    put16(data, 50, 16'h0);
    sum = add_bytes(0, data, 26, 8);
    sum += 32'd6 + 32'(total - 20);
    sum = add_bytes(sum, data, 34, total - 20);
    put16(data, 50, ~fold(sum));
  endfunction

  // A TCP frame whose bytes were changed after building. Its payload is read back from the bytes.
  function automatic Frame submit_crafted(input spec_t spec, input bytes_t data, input kind_e kind,
                                          input int gap_before = 10);
    Frame sent;
    int total;
    int first;
    int index;
    sent = submit(data, kind, gap_before);
    sent.tuple = tuple_of(spec);
    total = int'({data[16], data[17]});
    first = 34 + 4 * int'(data[46][7:4]);
    for (int i = first; i < 14 + total; i++) sent.payload.push_back(data[i]);
    lookups_expected.push_back(sent);
    if (kind == KIND_SEGMENT) begin
      index = find_connection(sent.tuple);
      sent.event_expected.conn = connections[index].conn;
      sent.event_expected.gen = connections[index].gen;
      sent.event_expected.seq = spec.seq;
      sent.event_expected.ack = spec.ack;
      sent.event_expected.window = spec.window;
      sent.event_expected.flags = spec.flags;
      sent.event_expected.len = LEN_W'(sent.payload.size());
      events_expected.push_back(sent);
    end
    return sent;
  endfunction

  int carry_index;   // connection whose addresses and ports are mostly ones

  function automatic spec_t carry_spec();
    spec_t spec;
    spec = connection_spec(carry_index);
    spec.seq = 32'hFFFF_FFFF;
    spec.ack = 32'hFFFF_FFFF;
    spec.window = 16'hFFFF;
    spec.flags = 6'b011000;
    return spec;
  endfunction

  // Identification and TTL are set to ones as well, and short frames are padded with ones,
  // which the TCP sum must leave out.
  function automatic bytes_t carry_frame(input spec_t spec, input bytes_t payload);
    bytes_t data;
    bytes_t no_options;
    data = build(spec, no_options, payload);
    put16(data, 18, 16'hFFFF);
    data[22] = 8'hFF;
    for (int i = 54 + payload.size(); i < data.size(); i++) data[i] = 8'hFF;
    refresh_sums(data);
    return data;
  endfunction

  function automatic bytes_t filled_bytes(input int count, input byte unsigned value);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(value);
    return data;
  endfunction

  // Register requests one every other cycle, each answer checked in the cycle after its request
  typedef struct {
    bit         write;
    logic [7:0] offset;
    bit         known;
  } request_t;

  int clearing_errors = 0;

  task automatic clearing_request(input request_t request);
    #0.3;
    reg_valid = 1;
    reg_req.write = request.write;
    reg_req.addr = 16'h7000 | 16'(request.offset);
    reg_req.wdata = 32'hFFFF_FFFF;
    @(posedge clk);
    #0.3;
    reg_valid = 0;
    if (!reg_rsp_valid) begin
      $display("  %0t: no answer in the cycle after the %s of 0x%h", $realtime, request.write ? "write" : "read",
               request.offset);
      clearing_errors++;
    end else if (request.known && (reg_rsp.error || reg_rsp.rdata != 0)) begin
      $display("  %0t: read of 0x%h answered %h with error %b, expected 0", $realtime, request.offset,
               reg_rsp.rdata, reg_rsp.error);
      clearing_errors++;
    end else if (!request.known && !reg_rsp.error) begin
      $display("  %0t: %s of 0x%h answered without error", $realtime, request.write ? "write" : "read",
               request.offset);
      clearing_errors++;
    end
    @(posedge clk);
    #0.3;
    if (reg_rsp_valid) begin
      $display("  %0t: second answer to the request at 0x%h", $realtime, request.offset);
      clearing_errors++;
    end
    #0.2;
  endtask

  // ===================================================================================
  // REGISTERS
  // ===================================================================================
  int reg_errors = 0;

  task automatic reg_access(input bit write, input logic [7:0] offset, output logic [31:0] rdata,
                            output logic error);
    @(posedge clk);
    #0.5;
    reg_valid = 1;
    reg_req.write = write;
    reg_req.addr = 16'h7000 | 16'(offset);
    reg_req.wdata = 32'h5A5A_5A5A;
    @(posedge clk);
    #0.5;
    reg_valid = 0;
    @(posedge clk);
    if (!reg_rsp_valid) reg_errors++;
    rdata = reg_rsp.rdata;
    error = reg_rsp.error;
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    logic error;
    int mismatches;
    string names[6] = '{"OFFLOADED", "RAW", "CHECKSUM_DROPS", "ROOM_DROPS", "BYTES", "FILTERED"};
    logic [7:0] offsets[6] = '{OFFLOADED, RAW, CHECKSUM_DROPS, ROOM_DROPS, BYTES, FILTERED};
    mismatches = 0;
    for (int i = 0; i < 6; i++) begin
      reg_access(0, offsets[i], value, error);
      if (value != 32'(model_counter[i]) || error) begin
        $display("  %s: %s reads %0d, expected %0d", when, names[i], value, model_counter[i]);
        mismatches++;
      end
    end
    report(mismatches == 0, $sformatf("six counters match the model %s (%0d mismatches)", when, mismatches));
  endtask

  // Everything sent must be answered before the next phase
  task automatic drain(input string when);
    int waited;
    int quiet;
    Frame sent;
    int left;
    waited = 0;
    while ((source.size() > 0 || answers.size() > 0 || verdicts.size() > 0 || events_expected.size() > 0)
           && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    quiet = 0;
    while (quiet < 400 && waited < 200000) begin
      @(posedge clk);
      quiet = recv_valid ? 0 : quiet + 1;
      waited++;
    end
    left = 0;
    while (frames_sent.size() > 0) begin
      sent = frames_sent.pop_front();
      if (sent.kind == KIND_RAW && sent.may_drop) begin
        raw_drops_seen++;
        model_counter[3]++;
      end else if (producing(sent) || (sent.kind == KIND_SEGMENT && !sent.resolved)) begin
        if (left < 4) $display("  %s: frame of %0d bytes never delivered", when, sent.data.size());
        left++;
      end
    end
    if (events_expected.size() > 0) $display("  %s: %0d segments without seg_event", when, events_expected.size());
    report(left == 0 && events_expected.size() == 0,
           $sformatf("every frame handled %s (%0d missing, %0d events missing)", when, left, events_expected.size()));
    events_expected.delete();
    lookups_expected.delete();
  endtask

  // ===================================================================================
  // TEST SEQUENCE
  // ===================================================================================
  int faults_before = 0;

  function automatic int faults();
    return event_errors + host_errors + lookup_errors;
  endfunction

  function automatic int new_faults();
    int count;
    count = faults() - faults_before;
    faults_before = faults();
    return count;
  endfunction

  spec_t  spec;
  bytes_t none;
  bytes_t payload;
  bytes_t options;
  logic [31:0] value;
  logic   error;
  int     errors;
  int     index;
  int     segments_sent;
  int     raw_sent;
  connection_t connection;
  bytes_t frame_bytes;
  Frame   sent;
  int     carry_good;
  int     carry_bad;
  int     words_before;
  int     words_expected;
  int     counters_before;
  bytes_t last_words[3] = '{'{8'hFF, 8'hFF, 8'hFF, 8'hFF}, '{8'h80, 8'h00, 8'h80, 8'h00}, '{8'hFF, 8'hFF, 8'h00, 8'h01}};
  request_t clearing_requests[14] = '{
    '{0, OFFLOADED, 1}, '{1, RAW, 0}, '{0, 8'h18, 0}, '{0, CHECKSUM_DROPS, 1}, '{1, OFFLOADED, 0},
    '{0, 8'hFC, 0}, '{0, ROOM_DROPS, 1}, '{1, FILTERED, 0}, '{0, 8'h80, 0}, '{0, BYTES, 1},
    '{0, FILTERED, 1}, '{0, RAW, 1}, '{0, 8'h1C, 0}, '{1, BYTES, 0}};

  function automatic void add_connections(input int count);
    connection_t connection;
    for (int i = 0; i < count; i++) begin
      connection.tuple = tuple_of(default_spec());
      connection.tuple.remote_ip = 32'hC0A8_0100 + 32'(i);
      connection.conn = CONN_W'($urandom_range(2047));
      connection.gen = GEN_W'($urandom);
      connections.push_back(connection);
    end
  endfunction

  task automatic random_segment(input int gap, input int payload_max);
    index = $urandom_range(connections.size() - 1);
    spec = connection_spec(index);
    spec.flags = 6'b010000 | ($urandom_range(3) == 0 ? 6'b001000 : 6'b0) | ($urandom_range(9) == 0 ? 6'b000001 : 6'b0);
    options = random_options();
    payload = random_bytes($urandom_range(4) == 0 ? 0 : $urandom_range(payload_max));
    void'(submit_tcp(spec, options, payload, KIND_SEGMENT, gap));
  endtask

  task automatic random_other(input int gap);
    case ($urandom_range(5))
      0: begin
        spec = default_spec();
        void'(submit_tcp(spec, none, random_bytes($urandom_range(300)), KIND_RAW, gap));
      end
      1: begin
        spec = default_spec();
        spec.protocol = 17;
        void'(submit(build(spec, none, random_bytes($urandom_range(300))), KIND_RAW, gap));
      end
      2: begin
        spec = default_spec();
        spec.destination = 48'hFFFF_FFFF_FFFF;
        spec.ether_type = 16'h0806;
        void'(submit(build(spec, none, none), KIND_RAW, gap));
      end
      3: begin
        spec = default_spec();
        spec.destination = 48'h0211_2233_4456;
        void'(submit(build(spec, none, random_bytes(40)), KIND_FILTERED, gap));
      end
      4: begin
        spec = connection_spec($urandom_range(connections.size() - 1));
        spec.bad_tcp_sum = 1;
        void'(submit_tcp(spec, none, random_bytes($urandom_range(1, 200)), KIND_CHECKSUM, gap));
      end
      default: begin
        spec = default_spec();
        spec.destination = 48'h0100_5E00_0001;
        spec.protocol = 17;
        void'(submit(build(spec, none, random_bytes(20)), KIND_RAW, gap));
      end
    endcase
  endtask

  initial begin
    add_connections(12);
    repeat (5) @(posedge clk);
    #0.2 rst = 0;

    // REGISTER ERRORS
    errors = 0;
    reg_access(1, OFFLOADED, value, error);
    errors += !error;
    reg_access(0, 8'h18, value, error);
    errors += !error;
    reg_access(0, 8'hFC, value, error);
    errors += !error;
    report(errors == 0, $sformatf("writes and unknown offsets answered with error (%0d missing)", errors));

    // SEGMENTS, WITH AND WITHOUT PAYLOAD AND OPTIONS
    for (int i = 0; i < 60; i++) random_segment(20, 1460);
    index = 0;
    spec = connection_spec(index);
    spec.flags = 6'b010001;
    void'(submit_tcp(spec, none, none, KIND_SEGMENT));
    spec.flags = 6'b011001;
    void'(submit_tcp(spec, {8'h02, 8'h04, 8'h05, 8'hB4}, random_bytes(100), KIND_SEGMENT));
    spec.flags = 6'b010000;
    void'(submit_tcp(spec, none, random_bytes(1460), KIND_SEGMENT));
    void'(submit_tcp(spec, none, random_bytes(6), KIND_SEGMENT));
    void'(submit_tcp(spec, {8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
                               8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
                               8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
                               8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h00},
                         random_bytes(50), KIND_SEGMENT));
    drain("for offloaded segments");
    errors = new_faults();
    report(errors == 0 && skipped_verdicts > 0 && clamped_verdicts > 0 && fin_deliveries > 0,
           $sformatf("%0d segments, one seg_event each and payload by verdict, %0d skipped, %0d clamped, %0d with FIN (%0d wrong)",
                     events_seen, skipped_verdicts, clamped_verdicts, fin_deliveries, errors));
    check_counters("after segments");

    // FRAMES THAT ARE NOT OFFLOADED
    spec = default_spec();
    void'(submit_tcp(spec, none, random_bytes(30), KIND_RAW));
    spec = connection_spec(1);
    spec.protocol = 17;
    void'(submit(build(spec, none, random_bytes(30)), KIND_RAW));
    spec = connection_spec(1);
    spec.ihl = 6;
    void'(submit(build(spec, none, random_bytes(30)), KIND_RAW));
    spec = connection_spec(1);
    spec.fragment = 16'h2000;
    void'(submit(build(spec, none, random_bytes(30)), KIND_RAW));
    spec = connection_spec(1);
    spec.fragment = 16'h0010;
    void'(submit(build(spec, none, random_bytes(30)), KIND_RAW));
    spec = connection_spec(1);
    void'(submit_tcp(spec, {8'h02, 8'h01, 8'h00, 8'h00}, random_bytes(30), KIND_RAW));
    spec = connection_spec(1);
    void'(submit_tcp(spec, {8'h02, 8'h08, 8'h00, 8'h00}, random_bytes(30), KIND_RAW));
    spec = connection_spec(1);
    spec.data_offset = 4;
    void'(submit_tcp(spec, none, random_bytes(30), KIND_RAW));
    spec = connection_spec(1);
    spec.total_length_delta = 200;
    void'(submit_tcp(spec, none, random_bytes(30), KIND_RAW));
    spec = connection_spec(1);
    spec.total_length_delta = -30;
    void'(submit_tcp(spec, none, random_bytes(10), KIND_RAW));
    spec = default_spec();
    spec.ether_type = 16'h86DD;
    void'(submit(build(spec, none, random_bytes(60)), KIND_RAW));
    spec = default_spec();
    spec.destination = 48'hFFFF_FFFF_FFFF;
    spec.ether_type = 16'h0806;
    void'(submit(build(spec, none, none), KIND_RAW));
    spec = default_spec();
    spec.destination = 48'h0100_5E00_00FB;
    spec.protocol = 17;
    void'(submit(build(spec, none, random_bytes(100)), KIND_RAW));
    spec = connection_spec(2);
    spec.destination = 48'h0299_2233_4455;
    void'(submit(build(spec, none, random_bytes(100)), KIND_FILTERED));
    drain("for raw frames");
    errors = new_faults();
    report(errors == 0 && raw_drops_seen == 0,
           $sformatf("non-TCP, unmatched and malformed frames to the host raw with the raw header (%0d wrong)", errors));
    check_counters("after raw frames");

    // CHECKSUM AND MAC ERRORS
    spec = connection_spec(3);
    spec.bad_ip_sum = 1;
    void'(submit_tcp(spec, none, random_bytes(100), KIND_CHECKSUM));
    spec = connection_spec(3);
    spec.bad_tcp_sum = 1;
    void'(submit_tcp(spec, none, random_bytes(100), KIND_CHECKSUM));
    spec = connection_spec(3);
    spec.bad_tcp_sum = 1;
    void'(submit_tcp(spec, none, none, KIND_CHECKSUM));
    spec = default_spec();
    spec.bad_ip_sum = 1;
    void'(submit_tcp(spec, none, random_bytes(10), KIND_CHECKSUM));
    spec = connection_spec(3);
    void'(submit_tcp(spec, none, random_bytes(100), KIND_CHECKSUM, 10, 1));
    spec = default_spec();
    spec.protocol = 17;
    void'(submit(build(spec, none, random_bytes(100)), KIND_CHECKSUM, 10, 1));
    spec = connection_spec(3);
    void'(submit_tcp(spec, none, random_bytes(1560), KIND_CHECKSUM));
    spec = connection_spec(3);
    void'(submit_tcp(spec, none, random_bytes(20), KIND_SEGMENT));
    drain("for checksum errors");
    errors = new_faults();
    report(errors == 0,
           $sformatf("bad header and TCP sums, MAC errors and frames over 380 words dropped (%0d wrong)", errors));
    check_counters("after checksum errors");

    // MIXED TRAFFIC WITH STALLS
    recv_ready_percent = 60;
    seg_ready_percent = 50;
    lookup_ready_percent = 70;
    for (int i = 0; i < 150; i++)
      if ($urandom_range(2) == 0) random_other($urandom_range(0, 30));
      else random_segment($urandom_range(0, 30), 400);
    drain("for mixed traffic");
    recv_ready_percent = 90;
    seg_ready_percent = 80;
    lookup_ready_percent = 90;
    errors = new_faults();
    report(errors == 0, $sformatf("mixed traffic with random stalls on every neighbour (%0d wrong)", errors));
    check_counters("after mixed traffic");

    // MINIMUM FRAMES AT LINE RATE
    recv_ready_percent = 100;
    seg_ready_percent = 100;
    lookup_ready_percent = 100;
    verdict_delay_max = 8;
    segments_sent = 0;
    raw_sent = 0;
    value = model_counter[0];
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 2) begin
        spec = default_spec();
        spec.protocol = 17;
        void'(submit(build(spec, none, random_bytes(6)), KIND_RAW, 0));
        raw_sent++;
      end else begin
        spec = connection_spec($urandom_range(connections.size() - 1));
        void'(submit_tcp(spec, none, random_bytes(i % 2 == 0 ? 6 : 0), KIND_SEGMENT, 0));
        segments_sent++;
      end
    end
    drain("for minimum frames at line rate");
    errors = new_faults();
    report(errors == 0 && model_counter[0] - value == segments_sent,
           $sformatf("%0d minimum segments and %0d raw frames at one every 60.48 cycles all processed (%0d wrong)",
                     segments_sent, raw_sent, errors));
    verdict_delay_max = 30;
    check_counters("after the line-rate run");

    // LOOKUP HELD OFF OVER THREE FRAMES
    lookup_hold = 1;
    for (int i = 0; i < 3; i++) begin
      spec = connection_spec(i);
      void'(submit_tcp(spec, none, random_bytes(6), i == 0 ? KIND_SEGMENT : KIND_LATE, 5));
    end
    repeat (300) @(posedge clk);
    lookup_hold = 0;
    drain("for late lookups");
    errors = new_faults();
    report(errors == 0, $sformatf("lookup held off, the waiting frame offloaded and the two late ones dropped (%0d wrong)",
                                  errors));
    check_counters("after late lookups");

    // HOST STALLED, DELIVERY FIFO FULL
    recv_ready_percent = 0;
    room_refusal_allowed = 1;
    for (int i = 0; i < 16; i++) begin
      spec = connection_spec(i % connections.size());
      spec.flags = 6'b011000;
      void'(submit_tcp(spec, none, random_bytes(1000), KIND_SEGMENT, 200));
      spec = default_spec();
      spec.protocol = 17;
      void'(submit(build(spec, none, random_bytes(700)), KIND_RAW, 200));
    end
    spec = connection_spec(0);
    void'(submit_tcp(spec, none, none, KIND_SEGMENT, 200));
    while (source.size() > 0) @(posedge clk);
    repeat (200) @(posedge clk);
    recv_ready_percent = 100;
    drain("with the host stalled");
    room_refusal_allowed = 0;
    errors = new_faults();
    report(room_refusals > 0 && raw_drops_seen > 0 && errors == 0,
           $sformatf("host stalled, %0d segment payloads refused and %0d raw frames dropped whole, ACKs still passed",
                     room_refusals, raw_drops_seen));
    check_counters("after the host stall");

    // RESET IN MID-FRAME
    spec = connection_spec(4);
    void'(submit_tcp(spec, none, random_bytes(800), KIND_SEGMENT, 0));
    repeat (100) @(posedge clk);
    #0.2 rst = 1;
    repeat (3) @(posedge clk);
    source.delete();
    answers.delete();
    verdicts.delete();
    frames_sent.delete();
    events_expected.delete();
    lookups_expected.delete();
    host_words.delete();
    model_counter = '{default: 0};
    spec = connection_spec(5);
    void'(submit_tcp(spec, none, random_bytes(200), KIND_SEGMENT, 0));
    #0.1 rst = 0;
    drain("after a reset in mid-frame, first word in the first cycle");
    errors = new_faults();
    report(errors == 0, $sformatf("frame from the first cycle after reset offloaded and delivered (%0d wrong)", errors));
    check_counters("after the reset");

    // OPTION LENGTHS PAST THE DATA OFFSET
    for (int i = 0; i < 3; i++) begin
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h01, 8'h01, 8'h08, 8'h0B, random_bytes(8)}, random_bytes(30), KIND_RAW));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h01, 8'h01, 8'h08, 8'h0A, random_bytes(8)}, random_bytes(30), KIND_SEGMENT));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h02, 8'h05, 8'h05, 8'hB4}, random_bytes(30), KIND_RAW));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h01, 8'h01, 8'h01, 8'h02}, {8'h04, random_bytes(29)}, KIND_RAW));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h02, 8'h04, 8'h05, 8'hB4, 8'h1E, 8'h84, 8'h00, 8'h00}, random_bytes(30),
                       KIND_RAW));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h08, 8'hFF, random_bytes(6)}, random_bytes(30), KIND_RAW));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {8'h05, 8'd200, random_bytes(38)}, random_bytes(30), KIND_RAW));
      spec = connection_spec(6);
      options = {8'h01, 8'h01, 8'h08, 8'h0A, random_bytes(8), 8'h05, 8'd200, random_bytes(26)};
      void'(submit_tcp(spec, options, random_bytes(30), KIND_RAW));
      spec = connection_spec(6);
      options = filled_bytes(36, 8'h01);
      void'(submit_tcp(spec, {options, 8'h1E, 8'h05, 8'h00, 8'h00}, random_bytes(30), KIND_RAW, 200));
      spec = connection_spec(6);
      void'(submit_tcp(spec, {options, 8'h1E, 8'h04, 8'h00, 8'h00}, random_bytes(30), KIND_SEGMENT, 200));
    end
    drain("for option lengths past the data offset");
    errors = new_faults();
    report(errors == 0,
           $sformatf("options running 1 to 247 bytes past the data offset sent raw, options ending on it offloaded (%0d wrong)",
                     errors));
    check_counters("after option lengths past the data offset");

    // CHECKSUMS THAT NEED EVERY CARRY
    connection.tuple = tuple_of(default_spec());
    connection.tuple.local_ip = 32'hFFFE_FFFF;
    connection.tuple.remote_ip = 32'hFFFF_FFFE;
    connection.tuple.local_port = 16'hFFFF;
    connection.tuple.remote_port = 16'hFFFE;
    connection.conn = CONN_W'(1234);
    connection.gen = GEN_W'(200);
    connections.push_back(connection);
    carry_index = connections.size() - 1;
    carry_good = 0;
    carry_bad = 0;

    // ones, ending on each byte lane
    for (int length = 1000; length < 1004; length++) begin
      spec = carry_spec();
      frame_bytes = carry_frame(spec, filled_bytes(length, 8'hFF));
      void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
      frame_bytes[53 + length] ^= 8'h01;
      void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
      carry_good++;
      carry_bad++;
    end

    // short segments padded with ones
    for (int length = 0; length < 6; length++) begin
      spec = carry_spec();
      frame_bytes = carry_frame(spec, filled_bytes(length, 8'hFF));
      void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
      frame_bytes[length == 0 ? 49 : 53 + length] ^= 8'h80;
      void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
      carry_good++;
      carry_bad++;
    end

    // IPv4 sum wrong only
    spec = carry_spec();
    frame_bytes = carry_frame(spec, filled_bytes(300, 8'hFF));
    frame_bytes[19] ^= 8'h10;
    void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
    frame_bytes[19] ^= 8'h10;
    frame_bytes[22] ^= 8'h01;
    void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
    carry_bad += 2;

    // carries in the last word only
    foreach (last_words[i]) begin
      spec = carry_spec();
      payload = {filled_bytes(198, 8'h00), last_words[i]};
      frame_bytes = carry_frame(spec, payload);
      void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
      index = frame_bytes.size() - 1;
      frame_bytes[index] ^= 8'h01;
      void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
      carry_good++;
      carry_bad++;
    end

    // IPv4 checksum field 0 and 0xFFFF
    spec = carry_spec();
    frame_bytes = carry_frame(spec, filled_bytes(100, 8'hFF));
    put16(frame_bytes, 18, 16'h0);
    refresh_sums(frame_bytes);
    put16(frame_bytes, 18, {frame_bytes[24], frame_bytes[25]});
    refresh_sums(frame_bytes);
    if ({frame_bytes[24], frame_bytes[25]} != 16'h0000) $display("  IPv4 checksum field not zero");
    void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
    put16(frame_bytes, 24, 16'hFFFF);
    void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
    put16(frame_bytes, 24, 16'hFFFE);
    void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
    carry_good += 2;
    carry_bad++;

    // TCP checksum field 0 and 0xFFFF
    spec = carry_spec();
    frame_bytes = carry_frame(spec, filled_bytes(100, 8'hFF));
    put16(frame_bytes, 54, 16'h0);
    refresh_sums(frame_bytes);
    put16(frame_bytes, 54, {frame_bytes[50], frame_bytes[51]});
    refresh_sums(frame_bytes);
    if ({frame_bytes[50], frame_bytes[51]} != 16'h0000) $display("  TCP checksum field not zero");
    void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
    put16(frame_bytes, 50, 16'hFFFF);
    void'(submit_crafted(spec, frame_bytes, KIND_SEGMENT));
    put16(frame_bytes, 50, 16'hFFFE);
    void'(submit_crafted(spec, frame_bytes, KIND_CHECKSUM));
    carry_good += 2;
    carry_bad++;

    drain("for checksums that need every carry");
    errors = new_faults();
    report(errors == 0,
           $sformatf("%0d frames whose sums carry on the last and on successive words offloaded, %0d with one bit flipped dropped (%0d wrong)",
                     carry_good, carry_bad, errors));
    check_counters("after checksums that need every carry");

    // DELIVERY FIFO AT FULL RESERVATION
    recv_ready_percent = 0;
    seg_ready_percent = 100;
    verdict_delay_max = 8;
    verdict_whole = 1;
    room_refusal_allowed = 1;
    room_errors = 0;
    words_before = host_word_count;
    words_expected = 0;
    for (int round = 0; round < 2; round++) begin
      spec = connection_spec(7);
      sent = submit_tcp(spec, none, random_bytes(1460), KIND_SEGMENT, 0);
      sent.room = 1;
      words_expected += 367;
      spec = default_spec();
      spec.protocol = 17;
      void'(submit(build(spec, none, random_bytes(573 - 54)), KIND_NO_ROOM, 0));
      sent = submit(build(spec, none, random_bytes(572 - 54)), KIND_RAW, 0);
      sent.may_drop = 0;
      words_expected += 145;
      void'(submit(build(spec, none, none), KIND_NO_ROOM, 0));
      spec = connection_spec(8);
      sent = submit_tcp(spec, none, none, KIND_SEGMENT, 0);
      sent.room = 1;
      spec = connection_spec(8);
      sent = submit_tcp(spec, none, random_bytes(1), KIND_SEGMENT, 0);
      sent.room = 0;
      for (int i = 0; i < 3; i++) begin
        spec = connection_spec(9 + i);
        sent = submit_tcp(spec, none, random_bytes(1460), KIND_SEGMENT, 0);
        sent.room = 0;
      end
      spec = connection_spec(8);
      spec.flags = 6'b010001;
      sent = submit_tcp(spec, none, none, KIND_SEGMENT, 0);
      sent.room = 0;
      while (source.size() > 0) @(posedge clk);
      repeat (2000) @(posedge clk);
      recv_ready_percent = 100;
      drain("after the delivery FIFO was filled exactly");
      recv_ready_percent = 0;
    end
    recv_ready_percent = 90;
    for (int i = 0; i < 4; i++) begin
      spec = connection_spec(7 + i);
      sent = submit_tcp(spec, none, random_bytes(1460), KIND_SEGMENT, 0);
      sent.room = 1;
      words_expected += 367;
    end
    drain("for full segments once the host takes words again");
    room_refusal_allowed = 0;
    verdict_whole = 0;
    verdict_delay_max = 30;
    seg_ready_percent = 80;
    errors = new_faults();
    words_before = host_word_count - words_before;
    report(errors == 0 && room_errors == 0 && words_before == words_expected,
           $sformatf("delivery FIFO filled to 512 words with the host stopped, further payloads refused and raw frames dropped, %0d of %0d words delivered exactly (%0d wrong, %0d room decisions wrong)",
                     words_before, words_expected, errors, room_errors));
    check_counters("after the delivery FIFO was full");

    // FRAMES OF 380 AND 381 WORDS
    for (int i = 0; i < 2; i++) begin
      spec = connection_spec(10);
      void'(submit_tcp(spec, none, random_bytes(1466), KIND_SEGMENT, 0));
      spec = connection_spec(10);
      void'(submit_tcp(spec, none, random_bytes(1470), KIND_CHECKSUM, 0));
      spec = connection_spec(10);
      void'(submit_tcp(spec, none, random_bytes(6), KIND_SEGMENT, 0));
      spec = connection_spec(11);
      void'(submit_tcp(spec, none, random_bytes(1467), KIND_CHECKSUM, 0));
      spec = connection_spec(11);
      void'(submit_tcp(spec, none, random_bytes(1463), KIND_SEGMENT, 0));
      spec = default_spec();
      spec.protocol = 17;
      void'(submit(build(spec, none, random_bytes(1520 - 54)), KIND_RAW, 0));
      void'(submit(build(spec, none, random_bytes(1524 - 54)), KIND_CHECKSUM, 0));
      void'(submit(build(spec, none, random_bytes(1524 - 54)), KIND_CHECKSUM, 0, 1));
      void'(submit(build(spec, none, random_bytes(6)), KIND_RAW, 0));
      spec = connection_spec(10);
      void'(submit_tcp(spec, none, random_bytes(1460), KIND_SEGMENT, 0));
    end
    drain("for frames of 380 and 381 words");
    errors = new_faults();
    report(errors == 0,
           $sformatf("frames of 381 words dropped as too long, of 380 words and the frames after them handled normally (%0d wrong)",
                     errors));
    check_counters("after frames of 380 and 381 words");

    // REGISTER REQUESTS WHILE THE COUNTERS CLEAR
    for (int rotation = 0; rotation < 3; rotation++) begin
      counters_before = 0;
      for (int i = 0; i < 6; i++) if (model_counter[i] != 0) counters_before++;
      @(posedge clk);
      #0.2 rst = 1;
      repeat (3) @(posedge clk);
      model_counter = '{default: 0};
      #0.1 rst = 0;
      clearing_errors = 0;
      for (int i = 0; i < $size(clearing_requests); i++)
        clearing_request(clearing_requests[(i + rotation) % $size(clearing_requests)]);
      report(clearing_errors == 0 && counters_before >= 5,
             $sformatf("requests every other cycle from the first cycle after reset, reads 0 and writes and unknown offsets error, schedule %0d (%0d wrong, %0d counters were not zero)",
                       rotation, clearing_errors, counters_before));

      for (int i = 0; i < 6; i++) begin
        spec = connection_spec(i);
        void'(submit_tcp(spec, none, random_bytes(100 + 10 * i), KIND_SEGMENT));
      end
      spec = default_spec();
      spec.protocol = 17;
      void'(submit(build(spec, none, random_bytes(40)), KIND_RAW));
      spec = connection_spec(1);
      spec.bad_tcp_sum = 1;
      void'(submit_tcp(spec, none, random_bytes(40), KIND_CHECKSUM));
      spec = connection_spec(2);
      spec.destination = 48'h0299_2233_4455;
      void'(submit(build(spec, none, random_bytes(40)), KIND_FILTERED));
      while (source.size() > 0) @(posedge clk);
      repeat (100) @(posedge clk);
      lookup_hold = 1;
      for (int i = 0; i < 3; i++) begin
        spec = connection_spec(3 + i);
        void'(submit_tcp(spec, none, random_bytes(6), i == 0 ? KIND_SEGMENT : KIND_LATE, 5));
      end
      repeat (300) @(posedge clk);
      lookup_hold = 0;
      drain("after register requests while the counters clear");
      errors = new_faults();
      report(errors == 0, $sformatf("frames after the clearing handled (%0d wrong)", errors));
      check_counters($sformatf("after register requests while the counters clear, schedule %0d", rotation));
    end

    // SUMMARY
    report(frame_ready_errors == 0, $sformatf("frame_ready never low outside reset (%0d cycles)", frame_ready_errors));
    report(reset_output_errors == 0,
           $sformatf("ready, valid and register outputs low at every edge in reset (%0d cycles high)", reset_output_errors));
    report(reg_errors == 0, $sformatf("every register request answered on the next cycle (%0d late)", reg_errors));
    report(event_errors == 0 && host_errors == 0 && lookup_errors == 0,
           $sformatf("%0d events, %0d host frames and %0d lookups over the run (%0d wrong)", events_seen, host_frames,
                     lookup_requests, event_errors + host_errors + lookup_errors));
    $display("DONE rx_parser_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL rx_parser: time limit reached");
    $finish;
  end
endmodule
