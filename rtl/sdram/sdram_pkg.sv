// Entries that cross between the core and mem halves of an SDRAM channel.
package sdram_pkg;

  import toe_pkg::*;

  // CORE TO MEM
  // A header entry, followed by the write data two words an entry
  typedef struct packed {
    logic                  poison;  // answer with error words, no SDRAM access
    logic                  client;  // returned with every entry of the command
    logic                  write;
    logic [MEM_ADDR_W-1:0] addr;
    logic [9:0]            words;
    logic [3:0]            first_be;
    logic [3:0]            last_be;
  } mem_cmd_t;

  typedef struct packed {
    logic        header;
    logic [63:0] payload;  // mem_cmd_t in the low bits, or the first word in [63:32]
  } down_entry_t;

  // MEM TO CORE
  // An entry with neither pair nor last reports a finished write, with its word count
  // in data[9:0]. Every read entry has one of the two flags.
  typedef struct packed {
    logic        client;
    logic        pair;   // both words valid
    logic        last;
    logic        error;
    logic [63:0] data;   // first word in [63:32]
  } up_entry_t;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_STATE       = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_READS       = 8'h08;
  localparam logic [7:0] REG_WRITES      = 8'h0C;
  localparam logic [7:0] REG_REFRESHES   = 8'h10;
  localparam logic [7:0] REG_OUTAGES     = 8'h14;
  localparam logic [7:0] REG_LONGEST_GAP = 8'h18;
  localparam logic [7:0] REG_RESETS      = 8'h1C;
  localparam logic [7:0] REG_READ_ERRORS = 8'h20;

endpackage
