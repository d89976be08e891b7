// Types and helpers shared by the parts of the segment builder.
package seg_pkg;
  import toe_pkg::*;

  // SIZES
  localparam int BUFFERS        = 4;    // frame buffers of one builder, one block RAM each
  localparam int BUFFER_W       = 2;
  localparam int BUFFER_WORDS   = 512;
  localparam int INGEST_BUFFERS = 3;    // at most this many held for host frames
  localparam int MAX_PAYLOAD    = 1460;
  localparam int HEADER_WORDS   = 13;   // whole header words before the urgent pointer word
  localparam int HEADER_BYTES   = 54;
  localparam int SUM_W          = 27;   // unfolded payload sum of one buffer

  // Extents of one segment at worst alignment, two with 4 kB pages and three with 1 kB pages
  function automatic int variant_extents(input int variant);
    return ((MAX_PAYLOAD - 2) >> variant_page_shift(variant)) + 2;
  endfunction

  // HANDOFFS
  // Host frame whose store event has gone out, waiting for its TX_NEW or TX_HOLD
  typedef struct packed {
    logic [BUFFER_W-1:0] buffer;
    logic [CONN_W-1:0]   conn;
    logic [GEN_W-1:0]    gen;
    logic [31:0]         seq;
    logic [LEN_W-1:0]    len;
    logic                stored;
    logic [SUM_W-1:0]    sum;
  } held_frame_t;

  // Raw frame waiting for the sender
  typedef struct packed {
    logic [BUFFER_W-1:0] buffer;
    logic [LEN_W:0]      len;  // up to a whole buffer
  } raw_frame_t;

  // Work for the sender, in request order
  typedef struct packed {
    logic                frame;    // a segment goes to the MAC
    logic                free_buffer;  // give the buffer back once done
    logic [BUFFER_W-1:0] buffer;
    tx_done_t            done;
    logic [47:0]         remote_mac;
    logic [LEN_W-1:0]    payload_len;
    logic [15:0]         identification;
    logic [15:0]         ip_sum;   // folded, the checksum is its complement
    logic [15:0]         tcp_sum;
  } job_t;

  // BYTE ALIGNMENT
  // Both shifts go in a 16-bit and an 8-bit step, which maps to fewer LUTs than a 4-way select.
  /* verilator lint_off UNUSEDSIGNAL */
  // Word of the SDRAM stream whose byte 0 sits at lane shift, from the buffer words before and now
  function automatic logic [31:0] to_memory(input logic [31:0] previous, input logic [31:0] current,
                                            input logic [1:0] shift);
    logic [55:0] window;
    logic [39:0] half_step;
    window    = {previous[23:0], current};
    half_step = shift[1] ? window[55:16] : window[39:0];
    return shift[0] ? half_step[39:8] : half_step[31:0];
  endfunction

  // Buffer word taken from two SDRAM words whose stream starts at lane shift
  function automatic logic [31:0] from_memory(input logic [31:0] previous, input logic [31:0] current,
                                              input logic [1:0] shift);
    logic [63:0] window;
    logic [39:0] half_step;
    window    = {previous, current};
    half_step = shift[1] ? window[47:8] : window[63:24];
    return shift[0] ? half_step[31:0] : half_step[39:8];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Unsigned a > b from plain logic, so that compares with a constant need no carry chain
  function automatic logic greater(input logic [11:0] a, input logic [11:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 12; i++) if (a[i] != b[i]) result = a[i];
    return result;
  endfunction

  // Small count plus 0 to 3 from plain logic
  function automatic logic [3:0] add_small(input logic [3:0] count, input logic [1:0] step);
    logic [3:0] result;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic addend;
      addend    = (i < 2) ? step[i] : 1'b0;
      result[i] = count[i] ^ addend ^ carry;
      carry     = (count[i] && addend) || (carry && (count[i] || addend));
    end
    return result;
  endfunction

  // Bytes kept in the last word of a stream with this many valid bytes in it
  function automatic logic [31:0] tail_mask(input logic [1:0] bytes);
    case (bytes)
      2'd1:    return 32'hFF00_0000;
      2'd2:    return 32'hFFFF_0000;
      2'd3:    return 32'hFFFF_FF00;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Lanes from lane first to lane last, bit 3 is lane 0
  function automatic logic [3:0] lanes(input logic [1:0] first, input logic [1:0] last);
    logic [3:0] from_first, to_last;
    from_first = 4'b1111 >> first;
    to_last    = 4'b1111 << (2'd3 - last);
    return from_first & to_last;
  endfunction

  // SDRAM command for one extent
  function automatic mem_req_t extent_request(input extent_t extent, input logic write,
                                              input int page_shift);
    logic [1:0]          first_lane, last_lane;
    logic [OFFSET_W+1:0] span;
    logic                short_fit, single;
    logic [MEM_ADDR_W-1:0] page_base, word_offset;
    mem_req_t            request;

    first_lane  = extent.offset[1:0];
    last_lane   = 2'(extent.offset[1:0] + extent.len[1:0] - 2'd1);
    span        = (OFFSET_W+2)'(first_lane) + (OFFSET_W+2)'(extent.len) + (OFFSET_W+2)'(3);
    page_base   = MEM_ADDR_W'(extent.page) << (page_shift - 2);
    word_offset = MEM_ADDR_W'(extent.offset >> 2) & ((MEM_ADDR_W'(1) << (page_shift - 2)) - 1'b1);

    // One word exactly when 1 <= first_lane + len <= 4, decided beside the adder for timing
    case (first_lane)
      2'd0:    short_fit = !(extent.len[2] && extent.len[1:0] != 2'd0);
      2'd1:    short_fit = !extent.len[2];
      2'd2:    short_fit = !extent.len[2] && !(extent.len[1] && extent.len[0]);
      default: short_fit = !extent.len[2] && !extent.len[1];
    endcase
    single = extent.len[OFFSET_W:3] == '0 && short_fit &&
             (extent.len[2:0] != 3'd0 || first_lane != 2'd0);

    request.write = write;
    request.addr  = page_base | word_offset;
    request.words = 10'(span >> 2);
    if (single) begin
      request.first_be = lanes(first_lane, last_lane);
      request.last_be  = request.first_be;
    end else begin
      request.first_be = lanes(first_lane, 2'd3);
      request.last_be  = lanes(2'd0, last_lane);
    end
    return request;
  endfunction

endpackage
