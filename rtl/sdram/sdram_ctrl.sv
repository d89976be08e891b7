// Mem-domain half of an SDRAM channel: power-up, refresh and the row engine.
module sdram_ctrl
  import toe_pkg::*;
  import sdram_pkg::*;
#(
  parameter int CAS_LATENCY = 3,
  parameter int READ_LATENCY = CAS_LATENCY + 2,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_WR = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,
  parameter int REFRESH_INTERVAL = 488,
  parameter int URGENT_LEAD = 16,  // cycles kept for closing a row before the next tick
  parameter int POWER_UP_CYCLES = 25_000,
  parameter int INIT_REFRESHES = 8,
  parameter int UP_DEPTH_LOG2 = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic abort,  // core half in reset

  output logic        ready,
  output logic        refresh_toggle,
  output logic [31:0] refresh_count,

  // CORE TO MEM
  input  logic        down_valid,
  output logic        down_ready,
  input  down_entry_t down_entry,

  // MEM TO CORE
  output logic                   up_valid,
  output up_entry_t              up_entry,
  input  logic [UP_DEPTH_LOG2:0] up_used,

  // PINS
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // COMMANDS
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Burst length 1, sequential, programmed CAS latency, single-word write bursts
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  // Every token in the pipeline, the packer and the output register can still add an
  // entry, and the space flag is a cycle old, so a token is admitted only with that
  // many entries free.
  localparam int UP_DEPTH = 1 << UP_DEPTH_LOG2;
  localparam int UP_LIMIT = UP_DEPTH - READ_LATENCY - 5;

  typedef enum logic [2:0] {
    ST_POWER,
    ST_INIT_PRECHARGE,
    ST_INIT_REFRESH,
    ST_INIT_MODE,
    ST_IDLE,
    ST_OPEN,
    ST_CLOSE
  } state_e;

  typedef struct packed {
    logic       done;
    logic       last;
    logic       error;
    logic       client;
    logic [9:0] words;  // of a finished write
  } token_t;

  localparam int RAS_W = $clog2(T_RAS + 1);
  localparam int WR_W  = $clog2(T_WR + 1);

  state_e state;
  logic [14:0]      power_count;
  logic [3:0]       init_count;
  logic [3:0]       wait_count;
  logic [RAS_W-1:0] ras_count;
  logic [WR_W-1:0]  wr_count;
  logic [9:0]  refresh_timer;
  logic [2:0]  refresh_pending, pending_next;
  logic        wait_zero, ras_zero, wr_zero, refresh_due, refresh_urgent, refresh_tick;

  // CURRENT COMMAND
  logic                  job_valid;
  logic                  job_write;
  logic                  job_poison;
  logic                  job_first;
  logic                  done_pending;
  logic [MEM_ADDR_W-1:0] job_addr;
  logic [9:0]            job_left;
  logic                  job_client;
  logic [9:0]            job_words;
  logic [3:0]            job_first_be;
  logic [3:0]            job_last_be;
  logic [1:0]            open_bank;
  logic                  word_sel;

  logic [8:0]  column;
  logic [1:0]  bank;
  logic [12:0] row;

  assign column = job_addr[8:0];
  assign bank   = job_addr[10:9];
  assign row    = job_addr[23:11];

  // INPUT SKID
  // Two entries between the crossing FIFO and the engine, so that the FIFO's read
  // handshake depends on registers only.
  down_entry_t [1:0] skid;
  down_entry_t       entry;
  mem_cmd_t          fetched;
  logic [1:0]        skid_count;
  logic              skid_head, skid_tail, entry_valid, take;

  assign down_ready  = skid_count != 2'd2;
  assign entry_valid = skid_count != 2'd0;
  assign entry       = skid[skid_head];
  assign fetched     = entry.payload[$bits(mem_cmd_t)-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skid       <= '0;
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else if (abort) begin
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      if (down_valid && down_ready) begin
        skid[skid_tail] <= down_entry;
        skid_tail       <= !skid_tail;
      end
      if (take) skid_head <= !skid_head;
      skid_count <= skid_count + 2'(down_valid && down_ready) - 2'(take);
    end

  // DECISIONS
  logic up_space, word_ready, job_last, row_end;
  logic idle_free, do_refresh, do_done, do_poison, do_activate, do_fetch;
  logic leave_open, do_write, do_read, do_precharge, refresh_issued;
  logic [31:0] write_word;
  logic [3:0]  write_be;

  always_comb begin
    word_ready = entry_valid && !entry.header;
    job_last   = job_left == 10'd1;
    row_end    = column == 9'h1FF;

    // Tokens and fetches are not SDRAM commands, so they overlap tRP and tRFC
    idle_free   = state == ST_IDLE && wait_zero && !abort;
    do_refresh  = idle_free && refresh_due;
    do_done     = state == ST_IDLE && !abort && done_pending && up_space;
    do_poison   = state == ST_IDLE && !abort && job_valid && job_poison && up_space;
    do_activate = idle_free && !do_refresh && job_valid && !job_poison;
    do_fetch    = state == ST_IDLE && !abort && !job_valid && (!done_pending || do_done)
                  && entry_valid && entry.header;

    // Refresh may fall one interval behind before it breaks into an open row
    leave_open = state == ST_OPEN && (abort || refresh_urgent);
    do_write   = state == ST_OPEN && !leave_open && wait_zero && job_write && word_ready;
    do_read    = state == ST_OPEN && !leave_open && wait_zero && !job_write && up_space;

    refresh_issued = do_refresh || (state == ST_INIT_REFRESH && wait_zero);

    do_precharge = state == ST_CLOSE && wait_zero && ras_zero && wr_zero;

    pending_next = refresh_pending;
    if (refresh_tick && refresh_pending != '1) pending_next = pending_next + 1'b1;
    if (do_refresh) pending_next = pending_next - 1'b1;

    take = do_fetch || (do_write && (word_sel || job_last));

    write_word = word_sel ? entry.payload[31:0] : entry.payload[63:32];
    if (job_first && job_last)
      write_be = job_first_be & job_last_be;
    else if (job_first)
      write_be = job_first_be;
    else if (job_last)
      write_be = job_last_be;
    else
      write_be = 4'hF;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) up_space <= 1'b0;
    else up_space <= up_used <= (UP_DEPTH_LOG2 + 1)'(UP_LIMIT);

  // ENGINE
  logic [3:0] command;
  logic [READ_LATENCY:0] token_valid;
  token_t                token [READ_LATENCY+1];  // qualified by token_valid, so without reset

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= ST_POWER;
      power_count     <= '0;
      init_count      <= '0;
      wait_count      <= '0;
      ras_count       <= '0;
      wr_count        <= '0;
      wait_zero       <= 1'b1;
      ras_zero        <= 1'b1;
      wr_zero         <= 1'b1;
      refresh_due     <= 1'b0;
      refresh_urgent  <= 1'b0;
      refresh_timer   <= '0;
      refresh_tick    <= 1'b0;
      refresh_pending <= '0;
      refresh_count   <= '0;
      ready           <= 1'b0;
      job_valid       <= 1'b0;
      job_write       <= 1'b0;
      job_poison      <= 1'b0;
      job_first       <= 1'b0;
      done_pending    <= 1'b0;
      job_addr        <= '0;
      job_left        <= '0;
      job_first_be    <= '0;
      job_last_be     <= '0;
      open_bank       <= '0;
      word_sel        <= 1'b0;
      command         <= CMD_INHIBIT;
      sdram_cke       <= 1'b0;
      sdram_ba        <= '0;
      sdram_a         <= '0;
      sdram_dqm       <= '0;
      sdram_dq_out    <= '0;
      sdram_dq_oe     <= 1'b0;
      token_valid     <= '0;
    end else begin
      command     <= CMD_NOP;
      sdram_dq_oe <= 1'b0;

      // Address, bank and data follow the state every cycle and matter only
      // under the command that the state issues.
      sdram_dq_out <= write_word;
      sdram_dqm    <= do_write ? ~write_be : 4'h0;
      case (state)
        ST_INIT_PRECHARGE: sdram_a <= 13'h0400;
        ST_INIT_MODE:      sdram_a <= MODE_WORD;
        ST_IDLE:           sdram_a <= row;
        ST_OPEN:           sdram_a <= {4'b0000, column};
        default:           sdram_a <= '0;
      endcase
      case (state)
        ST_IDLE, ST_OPEN: sdram_ba <= bank;
        ST_CLOSE:         sdram_ba <= open_bank;
        default:          sdram_ba <= '0;
      endcase

      if (refresh_issued) refresh_count <= refresh_count + 1'b1;

      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      if (ras_count != '0) ras_count <= ras_count - 1'b1;
      if (wr_count != '0) wr_count <= wr_count - 1'b1;
      wait_zero <= wait_count <= 4'd1;
      ras_zero  <= ras_count <= RAS_W'(1);
      wr_zero   <= wr_count <= WR_W'(1);

      // READ TOKENS
      token_valid[0] <= do_done || do_poison || do_read;
      for (int i = 1; i <= READ_LATENCY; i++) token_valid[i] <= !abort && token_valid[i-1];

      // REFRESH TIMER
      refresh_tick <= 1'b0;
      if (ready) begin
        if (refresh_timer == 10'(REFRESH_INTERVAL - 1)) begin
          refresh_timer <= '0;
          refresh_tick  <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 1'b1;
        end
      end
      refresh_pending <= pending_next;
      refresh_due     <= pending_next != '0;
      // An open row is closed before a pending refresh becomes a second one, which keeps
      // every refresh within one interval of the previous tick
      refresh_urgent  <= pending_next > 3'd1 ||
                         (pending_next != '0 && refresh_timer >= 10'(REFRESH_INTERVAL - URGENT_LEAD));

      case (state)
        // POWER-UP
        ST_POWER: begin
          power_count <= power_count + 1'b1;
          if (power_count == 15'(POWER_UP_CYCLES / 2)) sdram_cke <= 1'b1;
          if (power_count == 15'(POWER_UP_CYCLES - 1)) state <= ST_INIT_PRECHARGE;
        end

        ST_INIT_PRECHARGE: begin
          command    <= CMD_PRECHARGE;
          wait_count <= 4'(T_RP - 1);
          wait_zero  <= T_RP == 1;
          init_count <= 4'(INIT_REFRESHES);
          state      <= ST_INIT_REFRESH;
        end

        ST_INIT_REFRESH:
          if (wait_zero) begin
            command    <= CMD_REFRESH;
            wait_count <= 4'(T_RFC - 1);
            wait_zero  <= T_RFC == 1;
            init_count <= init_count - 1'b1;
            if (init_count == 4'd1) state <= ST_INIT_MODE;
          end

        ST_INIT_MODE:
          if (wait_zero) begin
            command    <= CMD_MODE;
            wait_count <= 4'(T_MRD - 1);
            wait_zero  <= T_MRD == 1;
            ready      <= 1'b1;
            state      <= ST_IDLE;
          end

        // BETWEEN ROWS
        ST_IDLE: begin
          if (abort) begin
            job_valid    <= 1'b0;
            done_pending <= 1'b0;
            word_sel     <= 1'b0;
          end

          if (do_refresh) begin
            command    <= CMD_REFRESH;
            wait_count <= 4'(T_RFC - 1);
            wait_zero  <= T_RFC == 1;
          end

          if (do_done) done_pending <= 1'b0;

          if (do_poison) begin
            job_left <= job_left - 1'b1;
            if (job_last) job_valid <= 1'b0;
          end

          if (do_activate) begin
            command    <= CMD_ACTIVATE;
            open_bank  <= bank;
            wait_count <= 4'(T_RCD - 1);
            wait_zero  <= T_RCD == 1;
            ras_count  <= RAS_W'(T_RAS - 1);
            ras_zero   <= T_RAS == 1;
            state      <= ST_OPEN;
          end

          if (do_fetch) begin
            job_valid    <= 1'b1;
            job_write    <= fetched.write;
            job_poison   <= fetched.poison;
            job_first    <= 1'b1;
            job_addr     <= fetched.addr;
            job_left     <= fetched.words;
            job_first_be <= fetched.first_be;
            job_last_be  <= fetched.last_be;
            word_sel     <= 1'b0;
          end
        end

        // ROW OPEN
        ST_OPEN: begin
          if (leave_open) state <= ST_CLOSE;

          if (do_write) begin
            command      <= CMD_WRITE;
            sdram_dq_oe  <= 1'b1;
            wr_count     <= WR_W'(T_WR - 1);
            wr_zero      <= T_WR == 1;
            word_sel     <= !word_sel && !job_last;
          end

          if (do_read) command <= CMD_READ;

          if (do_write || do_read) begin
            job_addr  <= job_addr + 1'b1;
            job_left  <= job_left - 1'b1;
            job_first <= 1'b0;
            if (job_last || row_end) state <= ST_CLOSE;
          end
        end

        ST_CLOSE:
          if (do_precharge) begin
            command    <= CMD_PRECHARGE;
            wait_count <= 4'(T_RP - 1);
            wait_zero  <= T_RP == 1;
            state      <= ST_IDLE;
            if (job_left == '0) begin
              job_valid    <= 1'b0;
              done_pending <= job_write;
            end
          end

        default: state <= ST_POWER;
      endcase
    end

  // The toggle is left out of reset so that a mem reset never looks like a refresh
  // to the outage watch.
  initial refresh_toggle = 1'b0;

  always_ff @(posedge clk)
    if (refresh_issued) refresh_toggle <= ~refresh_toggle;

  // Every token takes the client and word count of the current job. A done token is
  // issued before or with the fetch of the next job, so it still sees its own write. Its
  // last flag is never read.
  always_ff @(posedge clk)
    if (do_fetch) begin
      job_client <= fetched.client;
      job_words  <= fetched.words;
    end

  always_ff @(posedge clk) begin
    token[0] <= '{done: do_done, last: job_last, error: do_poison, client: job_client,
                  words: job_words};
    for (int i = 1; i <= READ_LATENCY; i++) token[i] <= token[i-1];
  end

  // PACKER
  token_t      arriving;
  logic        arriving_valid;
  logic        half_valid;
  logic [31:0] half_word, entry_data;
  logic        entry_client, entry_pair, entry_last, entry_error;

  assign arriving       = token[READ_LATENCY];
  assign arriving_valid = token_valid[READ_LATENCY];
  assign up_entry       = '{client: entry_client, pair: entry_pair, last: entry_last,
                            error: entry_error, data: {half_word, entry_data}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      half_valid   <= 1'b0;
      up_valid     <= 1'b0;
      entry_client <= 1'b0;
      entry_pair   <= 1'b0;
      entry_last   <= 1'b0;
      entry_error  <= 1'b0;
    end else begin
      up_valid <= 1'b0;
      if (abort) begin
        half_valid <= 1'b0;
      end else if (arriving_valid) begin
        entry_client <= arriving.client;
        if (arriving.done) begin
          up_valid    <= 1'b1;
          entry_pair  <= 1'b0;
          entry_last  <= 1'b0;
          entry_error <= 1'b0;
        end else if (half_valid || arriving.last) begin
          up_valid    <= 1'b1;
          entry_pair  <= half_valid;
          entry_last  <= arriving.last;
          entry_error <= arriving.error;
          half_valid  <= 1'b0;
        end else begin
          half_valid <= 1'b1;
        end
      end
    end

  // Entry data is read only under up_valid, so it needs no reset. Every word of an erroring
  // read is zero, which the synchronous reset of the flip-flops gives. The high half takes
  // each arriving word unless a first word waits in it, so an unpaired last word also goes
  // out there. The low half of such an entry is never read, and that of a done entry
  // carries the word count.
  always_ff @(posedge clk) begin
    if (arriving.error) entry_data <= '0;
    else if (arriving.done) entry_data <= 32'(arriving.words);
    else entry_data <= sdram_dq_in;
    if (!half_valid) half_word <= arriving.error ? 32'h0 : sdram_dq_in;
  end

endmodule
