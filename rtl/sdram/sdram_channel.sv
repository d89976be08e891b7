// SDRAM controller, command queue and two-port arbiter of one channel.
module sdram_channel
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  // Each reset is also sampled by far_reset on the other half's clock
  // verilator lint_off SYNCASYNCNET
  input  logic clk_core,
  input  logic rst_core,
  input  logic clk_mem,
  input  logic rst_mem,
  // verilator lint_on SYNCASYNCNET
  input  logic clk_osc,
  input  logic rst_osc,
  input  logic core_notice,  // osc domain, before rst_core
  input  logic mem_notice,   // osc domain, before rst_mem

  // CLIENTS, core domain, ports 2*channel and 2*channel + 1
  input  logic       [1:0] req_valid,
  output logic       [1:0] req_ready,
  input  mem_req_t   [1:0] req,
  input  logic       [1:0] wdata_valid,
  output logic       [1:0] wdata_ready,
  input  logic       [1:0][31:0] wdata,
  output logic       [1:0] rdata_valid,
  input  logic       [1:0] rdata_ready,
  output mem_rdata_t [1:0] rdata,

  // Contents lost: refresh stopped past the retention limit (core domain pulse)
  output logic refresh_lost,

  // REGISTERS, core domain
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp,

  // SDRAM SIDE, mem domain, to sdram_io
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

  import sdram_pkg::*;

  // Assumed SDRAM figures, two x16 256 Mb parts of the -7E or -6A class at 8 ns
  localparam int CAS_LATENCY  = 3;
  localparam int READ_LATENCY = CAS_LATENCY + 2;  // READ on these outputs to word on sdram_dq_in

  // Outputs of the shared cells that this unit does not need are left open
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int DOWN_LOG2 = 4;
  localparam int UP_LOG2   = 4;

  // RESETS ACROSS THE HALVES
  // Each crossing FIFO empties both sides when either domain resets. The half that keeps
  // running is held off from the notice of the far reset until its own side has been
  // flushed, so no flag it reads changes while the far pointer jumps.
  logic mem_restart, abort;

  // RESETS counts the rises of mem_restart, so it starts low and a core reset alone counts none
  far_reset #(.RESET_VALUE(1'b0)) u_mem_reset_core (
    .clk(clk_core), .rst(rst_core), .far_notice(mem_notice), .far_reset(rst_mem),
    .flush(), .hold(mem_restart)
  );
  far_reset u_core_reset_mem (
    .clk(clk_mem), .rst(rst_mem), .far_notice(core_notice), .far_reset(rst_core),
    .flush(), .hold(abort)
  );

  // CORE TO MEM
  logic        down_write_valid, down_ready_core, down_read_valid, down_read_ready;
  down_entry_t down_write_entry, down_read_entry;

  logic down_take, down_room;

  assign down_take = down_write_valid && !mem_restart;
  assign down_ready_core = down_room && !mem_restart;

  // The entry comes from the write buffer's read port or the command queue's LUT RAM, so
  // the crossing FIFO takes it into flops before its memory
  async_fifo #(.WIDTH($bits(down_entry_t)), .DEPTH_LOG2(DOWN_LOG2), .STAGED(1)) u_down (
    .write_clk(clk_core),
    .write_rst(rst_core),
    .write_valid(down_take),
    .write_ready(down_room),
    .write_data(down_write_entry),
    .write_used(),
    .read_clk(clk_mem),
    .read_rst(rst_mem),
    .read_valid(down_read_valid),
    .read_ready(down_read_ready),
    .read_data(down_read_entry)
  );

  // MEM TO CORE
  logic                up_write_valid, up_fifo_valid, up_read_valid, up_read_ready;
  up_entry_t           up_write_entry, up_read_entry;
  logic [UP_LOG2:0]    up_used;

  async_fifo #(.WIDTH($bits(up_entry_t)), .DEPTH_LOG2(UP_LOG2)) u_up (
    .write_clk(clk_mem),
    .write_rst(rst_mem),
    .write_valid(up_write_valid),
    .write_ready(),
    .write_data(up_write_entry),
    .write_used(up_used),
    .read_clk(clk_core),
    .read_rst(rst_core),
    .read_valid(up_fifo_valid),
    .read_ready(up_read_ready && !mem_restart),
    .read_data(up_read_entry)
  );

  assign up_read_valid = up_fifo_valid && !mem_restart;

  // STATUS CROSSINGS
  logic        mem_ready, mem_up, refresh_toggle;
  logic [31:0] refresh_count, refresh_count_core;
  logic [15:0] outage_count;
  logic [31:0] longest_gap;
  logic [47:0] outage_core;
  logic        outage_update;

  sync_level u_mem_up (.clk(clk_core), .rst(rst_core), .in(mem_ready), .out(mem_up));

  cdc_value #(.WIDTH(32)) u_refresh_count (
    .source_clk(clk_mem),
    .source_rst(rst_mem),
    .source_value(refresh_count),
    .dest_clk(clk_core),
    .dest_rst(rst_core),
    .dest_value(refresh_count_core),
    .dest_update()
  );

  refresh_watch u_watch (
    .clk(clk_osc),
    .rst(rst_osc),
    .refresh_toggle(refresh_toggle),
    .outage_count(outage_count),
    .longest_gap(longest_gap)
  );

  cdc_value #(.WIDTH(48)) u_outage (
    .source_clk(clk_osc),
    .source_rst(rst_osc),
    .source_value({outage_count, longest_gap}),
    .dest_clk(clk_core),
    .dest_rst(rst_core),
    .dest_value(outage_core),
    .dest_update(outage_update)
  );

  // OUTAGE HOLD
  // The first update after a core reset only sets the baseline count. Only a rise
  // of the count is an outage, because an osc reset alone returns it to zero.
  logic        baseline_valid, read_hold, outage_ack;
  logic [15:0] outage_seen, outage_rise;

  assign outage_rise = outage_core[47:32] - outage_seen;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      baseline_valid <= 1'b0;
      outage_seen    <= '0;
      refresh_lost   <= 1'b0;
      read_hold      <= 1'b0;
    end else begin
      refresh_lost <= 1'b0;
      if (outage_update) begin
        baseline_valid <= 1'b1;
        outage_seen    <= outage_core[47:32];
        if (baseline_valid && outage_rise != '0 && !outage_rise[15]) begin
          refresh_lost <= 1'b1;
          read_hold    <= 1'b1;
        end
      end
      if (outage_ack) read_hold <= 1'b0;
    end

  // CORE HALF
  logic [5:0] queue_used;
  logic       read_retired, write_retired, error_retired;
  logic       counter_wait;  // register read waiting for the counter RAM

  sdram_queue #(.QUEUE_LOG2(5), .BUFFER_LOG2(9)) u_queue (
    .clk(clk_core),
    .rst(rst_core),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req),
    .wdata_valid(wdata_valid),
    .wdata_ready(wdata_ready),
    .wdata(wdata),
    .rdata_valid(rdata_valid),
    .rdata_ready(rdata_ready),
    .rdata(rdata),
    .mem_up(mem_up),
    .mem_restart(mem_restart),
    .read_hold(read_hold),
    .poison_queued(outage_ack),
    .retire_hold(counter_wait),
    .down_valid(down_write_valid),
    .down_ready(down_ready_core),
    .down_entry(down_write_entry),
    .up_valid(up_read_valid),
    .up_ready(up_read_ready),
    .up_entry(up_read_entry),
    .queue_used(queue_used),
    .read_retired(read_retired),
    .write_retired(write_retired),
    .error_retired(error_retired)
  );

  // MEM HALF
  sdram_ctrl #(
    .CAS_LATENCY(CAS_LATENCY),
    .READ_LATENCY(READ_LATENCY),
    .UP_DEPTH_LOG2(UP_LOG2)
  ) u_ctrl (
    .clk(clk_mem),
    .rst(rst_mem),
    .abort(abort),
    .ready(mem_ready),
    .refresh_toggle(refresh_toggle),
    .refresh_count(refresh_count),
    .down_valid(down_read_valid),
    .down_ready(down_read_ready),
    .down_entry(down_read_entry),
    .up_valid(up_write_valid),
    .up_entry(up_write_entry),
    .up_used(up_used),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),
    .sdram_dq_in(sdram_dq_in)
  );

  // EVENT COUNTERS
  // READS, WRITES, READ_ERRORS and RESETS share one adder and sit in LUT RAM. The
  // three retire events are exclusive, and a mem reset rise waits for a cycle without
  // them. An event is registered before its update, because retire settles late in
  // the cycle. A core reset clears the four entries before any command can retire.
  //
  // The updates and the register port share one read port of the RAM. A register read
  // that meets an update waits in counter_wait, which holds back every retire and the
  // reset event, so the port is free two cycles later at the latest.
  localparam int COUNT_READS = 0, COUNT_WRITES = 1, COUNT_READ_ERRORS = 2, COUNT_RESETS = 3;

  logic [31:0] counts [4];
  logic [31:0] count_value;
  logic [1:0]  clear_index, count_index, update_index, count_address, read_index, wait_index;
  logic        clearing, restart_last, reset_pending, count_event, update, update_clear;
  logic        counter_request, counter_read;

  always_comb begin
    count_event = 1'b1;
    if (read_retired) count_index = 2'(COUNT_READS);
    else if (write_retired) count_index = 2'(COUNT_WRITES);
    else if (error_retired) count_index = 2'(COUNT_READ_ERRORS);
    else begin
      count_index = 2'(COUNT_RESETS);
      count_event = reset_pending && !counter_wait;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      clearing      <= 1'b1;
      clear_index   <= '0;
      restart_last  <= 1'b0;
      reset_pending <= 1'b0;
      update        <= 1'b0;
      update_clear  <= 1'b0;
      update_index  <= '0;
    end else begin
      update       <= clearing || count_event;
      update_clear <= clearing;
      update_index <= clearing ? clear_index : count_index;

      if (clearing) clear_index <= clear_index + 1'b1;
      if (clear_index == 2'd3) clearing <= 1'b0;

      restart_last <= mem_restart;
      if (mem_restart && !restart_last) reset_pending <= 1'b1;
      else if (!clearing && count_event && count_index == 2'(COUNT_RESETS)) reset_pending <= 1'b0;
    end

  assign count_address = update ? update_index : counter_wait ? wait_index : read_index;
  assign count_value   = counts[count_address];
  assign counter_read  = (counter_request || counter_wait) && !update;

  always_ff @(posedge clk_core)
    if (update) counts[update_index] <= update_clear ? 32'h0 : count_value + 1'b1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      counter_wait <= 1'b0;
      wait_index   <= '0;
    end else begin
      if (counter_request) wait_index <= read_index;
      counter_wait <= (counter_request || counter_wait) && update;
    end

  // REGISTERS
  // The top level selects the block, so only the offset within it is decoded. Each source
  // of the read data is gated by its own select, so the response is an AND-OR of the
  // sources rather than a multiplexer tree.
  logic [7:0]  offset;
  logic        read, offset_known;
  logic        select_state, select_counter, select_refreshes, select_outages, select_gap;
  logic [31:0] read_data;

  assign offset = reg_req.addr[7:0];
  assign read   = reg_valid && !reg_req.write;

  assign counter_request = read && select_counter;

  always_comb begin
    offset_known     = 1'b1;
    select_state     = 1'b0;
    select_counter   = 1'b0;
    select_refreshes = 1'b0;
    select_outages   = 1'b0;
    select_gap       = 1'b0;
    read_index       = 2'(COUNT_READS);
    case (offset)
      REG_STATE:       select_state = 1'b1;
      REG_CONTROL:     ;
      REG_READS:       select_counter = 1'b1;
      REG_WRITES: begin
        select_counter = 1'b1;
        read_index     = 2'(COUNT_WRITES);
      end
      REG_READ_ERRORS: begin
        select_counter = 1'b1;
        read_index     = 2'(COUNT_READ_ERRORS);
      end
      REG_RESETS: begin
        select_counter = 1'b1;
        read_index     = 2'(COUNT_RESETS);
      end
      REG_REFRESHES:   select_refreshes = 1'b1;
      REG_OUTAGES:     select_outages = 1'b1;
      REG_LONGEST_GAP: select_gap = 1'b1;
      default:         offset_known = 1'b0;
    endcase
  end

  assign read_data = {16'h0, {16{read && select_state}} & {2'b00, queue_used, 5'b0, read_hold,
                                                             mem_restart, mem_up}}
                   | ({32{counter_read}} & count_value)
                   | ({32{read && select_refreshes}} & refresh_count_core)
                   | {16'h0, {16{read && select_outages}} & outage_core[47:32]}
                   | ({32{read && select_gap}} & outage_core[31:0]);

  assign outage_ack = reg_valid && reg_req.write && offset == REG_CONTROL && reg_req.wdata[0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= (reg_valid && !(counter_request && update)) || (counter_wait && !update);
      if (reg_valid || counter_wait) begin
        reg_rsp.rdata <= read_data;
        reg_rsp.error <= reg_valid && (reg_req.write ? offset != REG_CONTROL : !offset_known);
      end
    end

endmodule
