// Receive frame ingest: buffer writes, header capture, checksums, lookup issue and descriptors.
module rx_ingest
  import toe_pkg::*;
  import rx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] station_mac,

  input  logic        frame_valid,
  input  word_t       frame,

  // Admission at the first word of a frame
  input  logic        admit_ok,
  output logic        admitted,
  output logic        refused,

  output logic                buffer_write,
  output logic [BUFFER_W:0]   buffer_ptr,  // next word to write, one wrap bit
  output logic [31:0]         buffer_data,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output lookup_req_t lookup_req,

  output logic        desc_valid,
  output rx_desc_t    desc
);

  // INPUT REGISTER
  logic  word_valid;
  word_t word;

  always_ff @(posedge clk)
    if (rst) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= frame_valid;
      word       <= frame;
    end

  // FRAME POSITION
  logic [8:0]          index;
  logic                keep;       // frame admitted
  logic                too_long;
  logic [BUFFER_W-1:0] start;
  logic                first, at_start;  // at_start: the next word begins a frame
  logic [8:0]          index_next;

  assign first      = word_valid && at_start;
  assign index_next = index + 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      index      <= '0;
      at_start   <= 1'b1;
      keep       <= 1'b0;
      too_long   <= 1'b0;
      start      <= '0;
      buffer_ptr <= '0;
    end else if (word_valid) begin
      if (word.last) index <= '0;
      else if (index != '1) index <= index_next;
      at_start <= word.last;

      if (first) begin
        keep     <= admit_ok;
        too_long <= 1'b0;
        start    <= buffer_ptr[BUFFER_W-1:0];
      end
      if (buffer_write) buffer_ptr <= buffer_ptr + 1'b1;
      if (index == 9'(MAX_FRAME_WORDS)) too_long <= 1'b1;
    end

  logic kept;

  assign kept         = first ? admit_ok : keep;
  assign admitted     = first && admit_ok;
  assign refused      = first && !admit_ok;

  // Words from index 380 on are not kept. The flag of a frame that passed it is cleared only
  // after its next first word, so that word ignores it.
  assign buffer_write = word_valid && kept && (first || !too_long)
                     && index != 9'(MAX_FRAME_WORDS);
  assign buffer_data  = word.data;

  // HEADER CAPTURE
  logic [31:0] destination_high;
  logic        address_ok, ethertype_ok, version_ok, unfragmented, protocol_ok;
  logic [15:0] total_length;
  logic [31:0] source_ip, destination_ip;
  logic [15:0] source_port;
  logic [31:0] seq, ack;
  logic [3:0]  data_offset;
  logic [5:0]  flags;
  logic [15:0] window;

  always_ff @(posedge clk)
    if (rst) begin
      destination_high <= '0;
      address_ok       <= 1'b0;
      ethertype_ok     <= 1'b0;
      version_ok       <= 1'b0;
      unfragmented     <= 1'b0;
      protocol_ok      <= 1'b0;
      total_length     <= '0;
      source_ip        <= '0;
      destination_ip   <= '0;
      source_port      <= '0;
      seq              <= '0;
      ack              <= '0;
      data_offset      <= '0;
      flags            <= '0;
      window           <= '0;
    end else if (word_valid) begin
      case (index)
        9'd0: begin
          destination_high <= word.data;
          address_ok       <= 1'b0;
          ethertype_ok     <= 1'b0;
          version_ok       <= 1'b0;
          unfragmented     <= 1'b0;
          protocol_ok      <= 1'b0;
          total_length     <= '0;
          data_offset      <= '0;
        end
        // Broadcast and multicast share the group bit, bit 0 of the first byte
        9'd1: address_ok <= {destination_high, word.data[31:16]} == station_mac
                            || destination_high[24];
        9'd3: begin
          ethertype_ok <= word.data[31:16] == 16'h0800;
          version_ok   <= word.data[15:8] == 8'h45;
        end
        9'd4: total_length <= word.data[31:16];
        9'd5: begin
          unfragmented <= word.data[29:16] == '0;  // MF clear and offset zero
          protocol_ok  <= word.data[7:0] == 8'd6;
        end
        9'd6: source_ip[31:16] <= word.data[15:0];
        9'd7: begin
          source_ip[15:0]       <= word.data[31:16];
          destination_ip[31:16] <= word.data[15:0];
        end
        9'd8: begin
          destination_ip[15:0] <= word.data[31:16];
          source_port          <= word.data[15:0];
        end
        9'd9:  seq[31:16] <= word.data[15:0];
        9'd10: begin
          seq[15:0]  <= word.data[31:16];
          ack[31:16] <= word.data[15:0];
        end
        9'd11: begin
          ack[15:0]   <= word.data[31:16];
          data_offset <= word.data[15:12];
          flags       <= word.data[5:0];
        end
        9'd12: window <= word.data[31:16];
        default: ;
      endcase
    end

  // LOOKUP
  // The tuple is complete at word 9. A lookup still waiting for the table marks the new
  // frame late, which drops it, because answers must stay in frame order.
  logic tcp_so_far, lookup_issued, late;

  assign tcp_so_far = kept && address_ok && ethertype_ok && version_ok && unfragmented
                   && protocol_ok;

  always_ff @(posedge clk)
    if (rst) begin
      lookup_valid  <= 1'b0;
      lookup_req    <= '0;
      lookup_issued <= 1'b0;
      late          <= 1'b0;
    end else begin
      if (lookup_valid && lookup_ready) lookup_valid <= 1'b0;
      if (first) begin
        lookup_issued <= 1'b0;
        late          <= 1'b0;
      end
      if (word_valid && index == 9'd9 && tcp_so_far) begin
        if (lookup_valid && !lookup_ready) begin
          late <= 1'b1;
        end else begin
          lookup_valid  <= 1'b1;
          lookup_issued <= 1'b1;
          lookup_req.tuple.port        <= 2'(PORT);
          lookup_req.tuple.local_ip    <= destination_ip;
          lookup_req.tuple.remote_ip   <= source_ip;
          lookup_req.tuple.local_port  <= word.data[31:16];
          lookup_req.tuple.remote_port <= source_port;
        end
      end
    end

  // CHECKSUMS
  // One's complement sums in 16 bits. The end-around carry of each adder is kept in a
  // register and added as the carry-in of its next addition, so a sum is its 16 bits plus
  // the carries still pending. The pseudo-header's protocol and TCP length ride in word 4,
  // with the total length. The two halves of a word are added in a stage of their own, so
  // the sums trail the words by one cycle.
  logic [15:0] ip_sum, tcp_sum, ip_pair, tcp_pair;
  logic        ip_sum_carry, tcp_sum_carry, ip_pair_carry, tcp_pair_carry;
  logic        pair_valid, pair_last;
  logic [9:0]  last_word;  // word and lane of the last IPv4 byte
  logic [1:0]  last_lane;
  logic        at_last_word;  // index equals last_word, compared a word ahead
  logic        past_header, past_end;  // past word 8, past the last IPv4 byte
  logic [15:0] ip_high, ip_low, tcp_high, tcp_low;
  logic [3:0]  in_ip;

  always_comb begin
    in_ip = 4'b0000;
    for (int k = 0; k < 4; k++)
      in_ip[3-k] = !past_end && (!at_last_word || 2'(k) <= last_lane);

    ip_high  = '0;
    ip_low   = '0;
    tcp_high = '0;
    tcp_low  = '0;
    case (index)
      9'd3: ip_low = word.data[15:0];
      9'd4, 9'd5, 9'd6, 9'd7: begin
        ip_high = word.data[31:16];
        ip_low  = word.data[15:0];
      end
      9'd8: ip_high = word.data[31:16];
      default: ;
    endcase
    case (index)
      9'd0, 9'd1, 9'd2, 9'd3, 9'd5: ;
      // Protocol 6 plus the TCP length is the total length less 14, and adding 0xFFF1
      // subtracts 14 in one's complement arithmetic
      9'd4: begin
        tcp_high = word.data[31:16];
        tcp_low  = 16'hFFF1;
      end
      9'd6: tcp_low = word.data[15:0];
      9'd7, 9'd8: begin
        tcp_high = word.data[31:16];
        tcp_low  = word.data[15:0];
      end
      default: begin
        tcp_high = {in_ip[3] ? word.data[31:24] : 8'h00, in_ip[2] ? word.data[23:16] : 8'h00};
        tcp_low  = {in_ip[1] ? word.data[15:8]  : 8'h00, in_ip[0] ? word.data[7:0]   : 8'h00};
      end
    endcase
  end

  // One adder per sum serves both the running sum and the closing of a frame
  logic [16:0] ip_total, tcp_total;

  assign ip_total  = 17'(ip_sum) + 17'(ip_pair) + 17'(ip_sum_carry);
  assign tcp_total = 17'(tcp_sum) + 17'(tcp_pair) + 17'(tcp_sum_carry);

  logic [11:0] last_byte;

  assign last_byte = 12'(total_length) + 12'd13;

  always_ff @(posedge clk)
    if (rst) begin
      pair_valid     <= 1'b0;
      pair_last      <= 1'b0;
      ip_pair        <= '0;
      tcp_pair       <= '0;
      ip_pair_carry  <= 1'b0;
      tcp_pair_carry <= 1'b0;
      ip_sum         <= '0;
      tcp_sum        <= '0;
      ip_sum_carry   <= 1'b0;
      tcp_sum_carry  <= 1'b0;
      last_word      <= '0;
      last_lane      <= '0;
      at_last_word   <= 1'b0;
      past_header    <= 1'b0;
      past_end       <= 1'b0;
    end else begin
      pair_valid <= word_valid;
      if (word_valid) begin
        pair_last  <= word.last;
        last_word  <= last_byte[11:2];
        last_lane  <= last_byte[1:0];
        // The next index against the next last_word, which takes the same last_byte
        at_last_word <= {1'b0, word.last ? 9'd0 : (index != '1) ? index_next : index} == last_byte[11:2];
        {ip_pair_carry, ip_pair}   <= 17'(ip_high) + 17'(ip_low) + 17'(!first && ip_pair_carry);
        {tcp_pair_carry, tcp_pair} <= 17'(tcp_high) + 17'(tcp_low)
                                    + 17'(!first && tcp_pair_carry);
      end

      // The position of the last IPv4 byte is valid from word 6 on, and earlier matches are
      // stale, so the search starts at word 9. Every frame that can pass the length check
      // ends its IPv4 packet at word 13 or later.
      if (word_valid) begin
        if (word.last) begin
          past_header <= 1'b0;
          past_end    <= 1'b0;
        end else begin
          if (index == 9'd8) past_header <= 1'b1;
          if (past_header && 10'(index) == last_word) past_end <= 1'b1;
        end
      end
      // The sums restart after the last word of a frame, which the closing stage has seen in
      // the totals, so the adders need no restart input on their path
      if (pair_valid) begin
        {ip_sum_carry, ip_sum}   <= pair_last ? '0 : ip_total;
        {tcp_sum_carry, tcp_sum} <= pair_last ? '0 : tcp_total;
      end
    end

  // CLOSING
  // A frame is checked in the cycle after its end, and the walk of its options starts a
  // cycle later. A frame that ends during a walk pushes the walked frame at once, with its
  // options counted as not understood.
  logic        frame_end;
  logic        closing, fresh, walk_pending, walking;
  rx_desc_t    closing_desc;
  logic        closing_tcp;
  logic [8:0]  words;
  logic        long_frame;
  logic [6:0]  header_bytes;  // IPv4 and TCP headers with options
  logic [11:0] payload_bytes;  // the top bit borrows when the headers do not fit
  logic        in_frame;       // the last IPv4 byte lies within the frame
  logic        lengths_ok, candidate, needs_walk;
  localparam logic [31:0] OPTION_WORDS = 32'h00FF_E000;  // words 13 to 23
  logic [5:0]  option_area;
  logic        walk_done, walk_ok, walk_start, walk_abort, option_capture;
  logic        sums_good_now;

  // A frame whose last word sits at index 380 is too long as well, although its flag is not set yet
  assign long_frame   = (too_long && !first) || index == 9'(MAX_FRAME_WORDS);
  assign frame_end    = word_valid && word.last && kept;
  assign words        = long_frame ? 9'(MAX_FRAME_WORDS) : index_next;
  assign header_bytes = 7'd20 + {1'b0, data_offset, 2'b00};
  assign payload_bytes = {1'b0, total_length[10:0]} - 12'(header_bytes);
  assign in_frame     = past_end || (past_header && 10'(index) == last_word
                                     && 3'(last_lane) + 3'(word.empty) <= 3'd3);
  assign candidate    = closing_tcp && lengths_ok && closing_desc.drop != DROP_ERROR;
  assign needs_walk   = candidate && closing_desc.data_offset != 4'd5;
  assign option_area  = 6'({closing_desc.data_offset, 2'b00} - 6'd20);

  // The last word's pair is still on its way into the sums in the first closing cycle, so
  // the test takes the totals and the pending carries of the pairs.
  assign sums_good_now = fresh ? sum_good(ip_total, ip_pair_carry)
                                 && sum_good(tcp_total, tcp_pair_carry)
                               : closing_desc.sums_good;

  assign option_capture = word_valid && kept && index[8:5] == '0 && OPTION_WORDS[index[4:0]];
  assign walk_start     = walk_pending;
  assign walk_abort     = option_capture || frame_end;

  rx_options u_options (
    .clk, .rst,
    .capture(option_capture), .word_index(index), .word(word.data),
    .start(walk_start), .area(option_area), .abort(walk_abort),
    .done(walk_done), .ok(walk_ok)
  );

  always_comb begin
    desc             = closing_desc;
    desc.candidate   = candidate;
    desc.options_ok  = 1'b1;
    desc.sums_good   = sums_good_now;
    desc_valid       = 1'b0;
    if (closing && fresh && !needs_walk) begin
      desc_valid = 1'b1;
    end else if (closing && walking && walk_done) begin
      desc_valid      = 1'b1;
      desc.options_ok = walk_ok;
    end else if (closing && frame_end) begin
      desc_valid      = 1'b1;
      desc.options_ok = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      closing       <= 1'b0;
      fresh         <= 1'b0;
      walk_pending  <= 1'b0;
      walking       <= 1'b0;
      closing_desc  <= '0;
      closing_tcp   <= 1'b0;
      lengths_ok    <= 1'b0;
    end else begin
      fresh        <= 1'b0;
      walk_pending <= closing && fresh && needs_walk;
      if (fresh) begin
        closing_desc.sums_good <= sums_good_now;
      end
      if (walk_start) walking <= 1'b1;
      if (desc_valid) begin
        closing <= 1'b0;
        walking <= 1'b0;
      end
      if (frame_end) begin
        closing       <= 1'b1;
        fresh         <= 1'b1;
        walk_pending  <= 1'b0;
        walking       <= 1'b0;
        closing_tcp   <= tcp_so_far;
        // A total length past 2,047 cannot fit the frame, so the rest looks at 11 bits
        lengths_ok    <= data_offset >= 4'd5 && total_length[15:11] == '0
                      && !payload_bytes[11] && in_frame;
        closing_desc             <= '0;
        closing_desc.start       <= start;
        closing_desc.words       <= words;
        closing_desc.empty       <= word.empty;
        closing_desc.drop        <= (word.error || long_frame) ? DROP_ERROR
                                  : !address_ok ? DROP_FILTERED
                                  : late ? DROP_LATE : KEEP;
        closing_desc.lookup      <= lookup_issued || (index == 9'd9 && tcp_so_far
                                                      && !(lookup_valid && !lookup_ready));
        closing_desc.data_offset <= data_offset;
        closing_desc.payload_len <= payload_bytes[10:0];
        closing_desc.seq         <= seq;
        closing_desc.ack         <= ack;
        closing_desc.window      <= window;
        closing_desc.flags       <= flags;
      end
    end

endmodule
