// Shared sizes, record formats and stream types of the offload card.
package toe_pkg;

  // SIZES
  localparam int PORTS    = 4;
  localparam int CHANNELS = 2;
  localparam int PAGES    = 16384;
  localparam int PAGE_W   = 14;
  localparam int CONN_W   = 11;  // widest variant, variant A keeps the top bit zero
  localparam int OFFSET_W = 12;  // byte offset within a page, widest variant
  localparam int GEN_W    = 8;
  localparam int LEN_W    = 11;  // payload bytes of one segment or frame, up to 2047
  localparam int MEM_ADDR_W = 24;  // 32-bit words in one SDRAM channel
  localparam int READ_SLOTS = 8;   // reads in flight per channel
  localparam int SLOT_W   = 3;
  localparam int MAX_EXTENTS = 3;  // pages touched by one segment in variant B

  // VARIANT SIZES
  function automatic int variant_conns(input int variant);
    return (variant == 0) ? 1024 : 2048;
  endfunction

  function automatic int variant_conn_bits(input int variant);
    return (variant == 0) ? 10 : 11;
  endfunction

  function automatic int variant_page_shift(input int variant);
    return (variant == 0) ? 12 : 10;
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic logic seq_lt(input logic [31:0] a, input logic [31:0] b);
    return 1'(($signed(a - b)) < 0);
  endfunction

  function automatic logic seq_le(input logic [31:0] a, input logic [31:0] b);
    return (a == b) || seq_lt(a, b);
  endfunction

  // BYTE STREAM
  // Byte 0 of a word travels in data[31:24]. A frame ends on the word with last set.
  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  empty;  // unused bytes at the end of the last word
    logic        last;
    logic        error;  // on the last word, discard the frame
  } word_t;

  // REGISTER BUS
  typedef struct packed {
    logic        write;
    logic [15:0] addr;   // byte address, 32-bit registers
    logic [31:0] wdata;
  } reg_req_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
  } reg_rsp_t;

  // HOST DESCRIPTORS
  typedef enum logic [7:0] {
    OP_INSTALL   = 8'h01,
    OP_CLOSE     = 8'h02,
    OP_RCV_LIMIT = 8'h03
  } desc_op_e;

  // 44 bytes on the link, most significant field first
  typedef struct packed {
    desc_op_e    op;
    logic [7:0]  tag;
    logic [15:0] conn;
    logic [7:0]  gen;          // close and receive limit only
    logic [7:0]  port;
    logic [3:0]  snd_wscale;   // shift applied to the peer's window
    logic [3:0]  rcv_wscale;   // shift applied to our advertised window
    logic [15:0] mss;
    logic [15:0] quota;        // pages, head and tail pages included
    logic [31:0] local_ip;
    logic [31:0] remote_ip;
    logic [15:0] local_port;
    logic [15:0] remote_port;
    logic [47:0] remote_mac;   // next hop
    logic [31:0] snd_seq;      // snd_una and snd_nxt at install
    logic [31:0] rcv_seq;      // rcv_nxt at install
    logic [15:0] peer_window;  // unscaled, from the peer's last segment
    logic [31:0] rcv_limit;    // absolute receive limit
    logic [7:0]  reserved;
  } desc_t;

  // COMPLETIONS
  typedef enum logic [7:0] {
    CPL_INSTALL    = 8'h01,
    CPL_CLOSE      = 8'h02,  // the slot is free again
    CPL_RCV_LIMIT  = 8'h03,
    CPL_REG_READ   = 8'h10,
    CPL_REG_WRITE  = 8'h11,
    CPL_CONN_ERROR = 8'h20   // the card closed the connection on its own
  } cpl_op_e;

  typedef enum logic [7:0] {
    ST_OK          = 8'h00,
    ST_NO_SLOT     = 8'h01,  // tuple store full
    ST_QUOTA       = 8'h02,  // channel quota sum would pass 16,384 pages
    ST_BUSY        = 8'h03,  // slot in use or still reclaiming
    ST_BAD_ARG     = 8'h04,
    ST_STALE_GEN   = 8'h05,
    ST_REG_TIMEOUT = 8'h06,
    ST_DOUBLE_ERR  = 8'h10,
    ST_PEER_RESET  = 8'h11,
    ST_RETRY_LIMIT = 8'h12,
    ST_MEM_LOST    = 8'h13,  // SDRAM refresh outage past retention
    ST_HOST_ERROR  = 8'h14   // payload out of sequence or over quota
  } status_e;

  // 16 bytes on the link
  typedef struct packed {
    cpl_op_e     op;
    logic [7:0]  tag;
    status_e     status;
    logic [7:0]  gen;
    logic [15:0] conn;
    logic [15:0] reserved;
    logic [31:0] data0;  // close: snd_nxt, register read: data
    logic [31:0] data1;  // close: rcv_nxt
  } cpl_t;

  // ACK NOTICES
  typedef enum logic [7:0] {
    NOTICE_ACK    = 8'h01,  // snd_una or the send limit moved
    NOTICE_WINDOW = 8'h02   // receive window opened or closed
  } notice_kind_e;

  // 12 bytes on the link
  typedef struct packed {
    logic [15:0]  conn;
    logic [7:0]   gen;
    notice_kind_e kind;
    logic [31:0]  snd_una;
    logic [31:0]  send_limit;
  } notice_t;

  // PAYLOAD AND RECEIVE FRAME HEADERS
  // First 8 bytes of an inbound payload frame and of an outbound receive frame.
  localparam int FRAME_HDR_BYTES = 8;
  localparam logic [15:0] RAW_CONN = 16'hFFFF;

  typedef struct packed {
    logic [15:0] conn;   // RAW_CONN for a raw Ethernet frame
    logic [7:0]  gen;
    logic [4:0]  flags_reserved;
    logic        fin;    // receive only, peer FIN follows the data
    logic        raw;
    logic        last;   // payload only, host queue for this connection is empty
    logic [31:0] seq;    // sequence number of the first data byte
  } frame_hdr_t;

  // CONNECTION TABLE
  typedef struct packed {
    logic [1:0]  port;
    logic [31:0] local_ip;
    logic [31:0] remote_ip;
    logic [15:0] local_port;
    logic [15:0] remote_port;
  } tuple_t;

  typedef struct packed {
    tuple_t tuple;
  } lookup_req_t;

  typedef struct packed {
    logic              hit;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
  } lookup_rsp_t;

  typedef struct packed {
    logic              valid;
    logic [GEN_W-1:0]  gen;
    tuple_t            tuple;
    logic [47:0]       remote_mac;
    logic [LEN_W-1:0]  mss;
  } conn_info_t;

  typedef enum logic [1:0] {
    TABLE_INSERT = 2'd0,
    TABLE_REMOVE = 2'd1
  } table_op_e;

  typedef struct packed {
    table_op_e         op;
    logic [CONN_W-1:0] conn;
    conn_info_t        info;
  } table_cmd_t;

  typedef struct packed {
    logic              ok;
    logic [CONN_W-1:0] conn;
  } table_rsp_t;

  // PAGE ALLOCATOR
  typedef struct packed {
    logic [PAGE_W-1:0]   page;
    logic [OFFSET_W-1:0] offset;
    logic [OFFSET_W:0]   len;  // bytes, up to a whole page
  } extent_t;

  typedef enum logic [2:0] {
    ALLOC_OK          = 3'd0,
    ALLOC_BELOW_HEAD  = 3'd1,  // read of bytes already acknowledged
    ALLOC_BEYOND_TAIL = 3'd2,  // read of bytes never stored
    ALLOC_QUOTA       = 3'd3,  // append would pass the connection's quota
    ALLOC_BAD_SEQ     = 3'd4,  // append does not start at the tail
    ALLOC_CLOSED      = 3'd5,  // connection not installed or reclaiming
    ALLOC_NO_SLOT     = 3'd6   // no read slot free, try again
  } alloc_status_e;

  // Every request carries the generation of the install it belongs to. The allocator
  // refuses a request whose generation differs from the chain's with ALLOC_CLOSED.
  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;   // must equal the chain's tail sequence
    logic [LEN_W-1:0]  len;
  } append_req_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [LEN_W-1:0]  len;
  } read_req_t;

  typedef struct packed {
    alloc_status_e                 status;
    logic [SLOT_W-1:0]             slot;  // read only
    logic [1:0]                    count;
    extent_t [MAX_EXTENTS-1:0]     extent;  // extent[0] first
  } alloc_rsp_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;  // a stale release is dropped
    logic [31:0]       ack;  // free pages wholly below
  } release_req_t;

  typedef enum logic [1:0] {
    CHAIN_INSTALL = 2'd0,  // empty chain at seq, quota pages
    CHAIN_RECLAIM = 2'd1   // free every page of the connection
  } chain_op_e;

  typedef struct packed {
    chain_op_e         op;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;  // stored in the chain record at install
    logic [31:0]       seq;
    logic [15:0]       quota;
  } chain_cmd_t;

  typedef struct packed {
    chain_op_e         op;
    logic [CONN_W-1:0] conn;
    logic              ok;  // install refused when the quota sum would pass 16,384
  } chain_rsp_t;

  // SDRAM CLIENT
  typedef struct packed {
    logic                  write;
    logic [MEM_ADDR_W-1:0] addr;      // word address within the channel
    logic [9:0]            words;     // 1 to 512
    logic [3:0]            first_be;  // byte enables of the first word, bit 3 is byte 0
    logic [3:0]            last_be;
  } mem_req_t;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        error;  // read caught by a mem reset, data invalid
  } mem_rdata_t;

  // RECEIVE EVENTS
  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [31:0]       ack;
    logic [15:0]       window;  // unscaled
    logic [5:0]        flags;   // URG ACK PSH RST SYN FIN
    logic [LEN_W-1:0]  len;     // payload bytes
  } seg_event_t;

  typedef struct packed {
    logic             deliver;
    logic [LEN_W-1:0] skip;  // leading payload bytes already received
    logic [LEN_W-1:0] len;   // bytes delivered after the skip
    logic             fin;
  } seg_verdict_t;

  // TRANSMIT REQUESTS
  typedef enum logic [2:0] {
    TX_NEW        = 3'd0,  // send the frame just stored, from the inbound buffer
    TX_HOLD       = 3'd1,  // keep the frame just stored, send later from SDRAM
    TX_STORED     = 3'd2,  // first transmission of stored bytes, read from SDRAM
    TX_RETRANSMIT = 3'd3,  // read from SDRAM
    TX_ACK        = 3'd4   // no payload: ACK, window update
  } tx_kind_e;

  typedef struct packed {
    tx_kind_e          kind;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [LEN_W-1:0]  len;
    logic [31:0]       ack;
    logic [15:0]       window;  // scaled down already
    logic              psh;
  } tx_req_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [LEN_W-1:0]  len;
    logic              last;
    alloc_status_e     status;  // ALLOC_OK when stored
  } store_event_t;

  typedef struct packed {
    tx_kind_e          kind;
    logic [CONN_W-1:0] conn;
    logic [GEN_W-1:0]  gen;
    logic [31:0]       seq;
    logic [LEN_W-1:0]  len;
    logic              ok;  // sent; otherwise dropped (acknowledged meanwhile, stale, SDRAM error)
    logic              retry;  // SDRAM error, post the request again
  } tx_done_t;

endpackage
