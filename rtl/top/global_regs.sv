// Identification, status, soft resets and image reload.
module global_regs
  import toe_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic     clk,
  input  logic     rst,
  input  logic     reg_valid,
  input  reg_req_t reg_req,
  output logic     reg_rsp_valid,
  output reg_rsp_t reg_rsp,

  input  logic [2:0]       pll_lock,
  input  logic             link_up,
  input  logic [PORTS-1:0] rx_up,
  output logic [7:0]       soft_reset,     // osc, core, mem, link, rx0 to rx3
  output logic             reload          // low-going PROGRAMN request, 2.8 us
);

  localparam logic [31:0] ID = 32'h544F_4501;
  localparam logic [31:0] RELOAD_KEY = 32'hB007_10AD;

  logic [31:0] variant_word;
  logic [7:0]  reset_request;
  logic [2:0]  lock_sync;
  logic [7:0]  reload_timer;
  logic [4:0]  reset_timer;

  assign variant_word = {16'(variant_conns(VARIANT)), 8'(variant_page_shift(VARIANT)), 8'(VARIANT)};

  sync_level #(.WIDTH(3)) u_lock_sync (.clk, .rst, .in(pll_lock), .out(lock_sync));

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    reg_rsp_valid <= reg_valid;
    reg_rsp <= '{rdata: '0, error: 1'b0};
    if (reg_valid) begin
      unique case (reg_req.addr[7:0])
        8'h00: reg_rsp.rdata <= ID;
        8'h04: reg_rsp.rdata <= variant_word;
        8'h08: reg_rsp.rdata <= {24'(rx_up), 5'(link_up), lock_sync};
        8'h0C: reg_rsp.rdata <= 32'(reset_request);
        8'h10: reg_rsp.rdata <= '0;
        default: reg_rsp.error <= 1'b1;
      endcase
    end
    if (rst) reg_rsp_valid <= 1'b0;
  end

  // SOFT RESETS
  // Requests are held for 32 cycles so that the clock and reset block sees them from the
  // oscillator domain; a core reset clears them, which ends its own request.
  always_ff @(posedge clk) begin
    if (reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h0C && reg_req.wdata[7:0] != '0) begin
      reset_request <= reg_req.wdata[7:0];
      reset_timer <= '1;
    end else if (reset_timer != '0) begin
      reset_timer <= reset_timer - 1'b1;
    end else begin
      reset_request <= '0;
    end
    if (rst) begin
      reset_request <= '0;
      reset_timer <= '0;
    end
  end

  assign soft_reset = reset_request;

  // IMAGE RELOAD
  always_ff @(posedge clk) begin
    if (reg_valid && reg_req.write && reg_req.addr[7:0] == 8'h10 && reg_req.wdata == RELOAD_KEY)
      reload_timer <= '1;
    else if (reload_timer != '0)
      reload_timer <= reload_timer - 1'b1;
    if (rst) reload_timer <= '0;
  end

  assign reload = reload_timer != '0;

endmodule
