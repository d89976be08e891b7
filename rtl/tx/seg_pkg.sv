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
    tuple_t              tuple;
    logic [31:0]         ack;
    logic [15:0]         window;
    logic                psh;
    logic [LEN_W-1:0]    payload_len;
    logic [15:0]         tcp_checksum;
    logic [19:0]         ip_partial;  // IPv4 header sum without the identification
  } job_t;

  // BYTE ALIGNMENT
  /* verilator lint_off UNUSEDSIGNAL */
  // Word of the SDRAM stream whose byte 0 sits at lane shift, from the buffer words before and now
  function automatic logic [31:0] to_memory(input logic [31:0] previous, input logic [31:0] current,
                                            input logic [1:0] shift);
    case (shift)
      2'd0:    return current;
      2'd1:    return {previous[7:0], current[31:8]};
      2'd2:    return {previous[15:0], current[31:16]};
      default: return {previous[23:0], current[31:24]};
    endcase
  endfunction

  // Buffer word taken from two SDRAM words whose stream starts at lane shift
  function automatic logic [31:0] from_memory(input logic [31:0] previous, input logic [31:0] current,
                                              input logic [1:0] shift);
    case (shift)
      2'd0:    return previous;
      2'd1:    return {previous[23:0], current[31:24]};
      2'd2:    return {previous[15:0], current[31:16]};
      default: return {previous[7:0], current[31:8]};
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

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
    logic [MEM_ADDR_W-1:0] page_base, word_offset;
    mem_req_t            request;

    first_lane  = extent.offset[1:0];
    last_lane   = 2'(extent.offset[1:0] + extent.len[1:0] - 2'd1);
    span        = (OFFSET_W+2)'(first_lane) + (OFFSET_W+2)'(extent.len) + (OFFSET_W+2)'(3);
    page_base   = MEM_ADDR_W'(extent.page) << (page_shift - 2);
    word_offset = MEM_ADDR_W'(extent.offset >> 2) & ((MEM_ADDR_W'(1) << (page_shift - 2)) - 1'b1);

    request.write = write;
    request.addr  = page_base | word_offset;
    request.words = 10'(span >> 2);
    if (request.words == 10'd1) begin
      request.first_be = lanes(first_lane, last_lane);
      request.last_be  = request.first_be;
    end else begin
      request.first_be = lanes(first_lane, 2'd3);
      request.last_be  = lanes(2'd0, last_lane);
    end
    return request;
  endfunction

endpackage
