// Page table and chain record formats of the page allocator.
package alloc_pkg;

  import toe_pkg::*;

  // PAGE TABLE
  typedef enum logic [1:0] {
    PAGE_FREE    = 2'd0,
    PAGE_CHAINED = 2'd1,
    PAGE_HELD    = 2'd2
  } page_state_e;

  typedef struct packed {
    logic [CONN_W-1:0] owner;
    page_state_e       state;
    logic [PAGE_W-1:0] next;
  } entry_t;

  function automatic int entry_bits(input int variant);
    return PAGE_W + 2 + variant_conn_bits(variant);
  endfunction

  // CHAIN RECORDS
  typedef enum logic [1:0] {
    CHAIN_IDLE    = 2'd0,
    CHAIN_OPEN    = 2'd1,
    CHAIN_BROKEN  = 2'd2,  // lost an entry, reclaim by owner only
    CHAIN_CLOSING = 2'd3   // reclaim walks the chain
  } chain_state_e;

  localparam int COUNT_W = PAGE_W + 1;  // 0 to 16,384

  typedef struct packed {
    chain_state_e        state;
    logic [GEN_W-1:0]    gen;           // generation of the install
    logic [PAGE_W-1:0]   head;
    logic [31:0]         head_seq;
    logic [PAGE_W-1:0]   tail;
    logic [OFFSET_W:0]   fill;
    logic [COUNT_W-1:0]  count;
    logic [COUNT_W-1:0]  quota;
    logic [COUNT_W-1:0]  cursor_index;
    logic [PAGE_W-1:0]   cursor_page;
  } chain_t;

  localparam int CHAIN_BITS = $bits(chain_t);

  // REPAIR REGISTER
  typedef enum logic [1:0] {
    REPAIR_NONE   = 2'd0,
    REPAIR_SEARCH = 2'd1,  // sweep found a bad entry, owner unknown
    REPAIR_CONN   = 2'd2,  // owner known, repair pass pending
    REPAIR_FREE   = 2'd3   // page known free, repair pass pending
  } repair_e;

endpackage
