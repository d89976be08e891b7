// Core side of the host link with the channel ports, descriptor decode and register-bus master.
module link_core
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic clk,          // core
  input  logic rst,          // core reset
  input  logic link_reset,   // cold reset of the link, from its notice until the buffers are empty

  // INBOUND BUFFERS
  input  logic  [VCS-1:0] buffer_valid,
  output logic  [VCS-1:0] buffer_ready,
  input  word_t [VCS-1:0] buffer_data,

  output logic  [PORTS-1:0] payload_valid,
  input  logic  [PORTS-1:0] payload_ready,
  output word_t [PORTS-1:0] payload,
  output logic  desc_valid,
  input  logic  desc_ready,
  output desc_t desc,

  // OUTBOUND BUFFERS
  input  logic  [PORTS-1:0] recv_valid,
  output logic  [PORTS-1:0] recv_ready,
  input  word_t [PORTS-1:0] recv,
  output logic  [PORTS-1:0] recv_write_valid,
  output word_t [PORTS-1:0] recv_write_data,
  input  logic  [PORTS-1:0] recv_write_ready,  // room for a word, registered
  output logic  [PORTS-1:0] length_write_valid,
  input  logic  [PORTS-1:0] length_write_ready,
  output recv_length_t [PORTS-1:0] length_write_data,

  input  logic    cpl_valid,
  output logic    cpl_ready,
  input  cpl_t    cpl,
  output logic    cpl_write_valid,
  input  logic    cpl_write_ready,
  output cpl_t    cpl_write_data,

  // REGISTER-BUS MASTER
  output logic     reg_valid,
  output reg_req_t reg_req,
  input  logic     reg_rsp_valid,
  input  reg_rsp_t reg_rsp,

  // STATUS
  input  logic         link_up,
  input  logic         rx_locked,
  input  logic         tx_operating,
  input  rx_counters_t rx_counters,
  input  tx_counters_t tx_counters
);

  // BUFFER FLAGS
  // No flag of a crossing buffer is read while a link reset holds the ports, because the
  // far pointers jump before the buffers are emptied
  logic [VCS-1:0]   inbound_valid;
  logic [PORTS-1:0] recv_room, length_room;
  logic             cpl_room;

  assign inbound_valid = buffer_valid & ~{VCS{link_reset}};
  assign recv_room     = recv_write_ready & ~{PORTS{link_reset}};
  assign length_room   = length_write_ready & ~{PORTS{link_reset}};
  assign cpl_room      = cpl_write_ready && !link_reset;

  // PAYLOAD PORTS
  // A frame cut by a link reset is closed with a discard word
  logic [PORTS-1:0] in_frame, abort;

  for (genvar p = 0; p < PORTS; p++) begin : g_payload
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        in_frame[p] <= 1'b0;
        abort[p]    <= 1'b0;
      end else begin
        if (payload_valid[p] && payload_ready[p]) begin
          in_frame[p] <= !payload[p].last;
          if (abort[p]) abort[p] <= 1'b0;
        end
        if (link_reset && in_frame[p]) begin
          abort[p]    <= 1'b1;
          in_frame[p] <= 1'b0;
        end
      end

    // The discard word keeps whatever data the buffer shows, because the receiver drops it
    always_comb begin
      payload[p] = buffer_data[p];
      if (abort[p]) begin
        payload[p].empty = 2'd0;
        payload[p].last  = 1'b1;
        payload[p].error = 1'b1;
      end
    end

    assign payload_valid[p] = abort[p] || inbound_valid[p];
    assign buffer_ready[p]  = payload_ready[p] && !abort[p] && !link_reset;
  end

  // DESCRIPTORS
  // A descriptor frame of any length other than 44 bytes is dropped
  logic [351:0] desc_bits;
  logic [3:0]   desc_count;

  assign buffer_ready[VC_DESC] = !desc_valid && !link_reset;
  assign desc = desc_t'(desc_bits);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_bits  <= '0;
      desc_count <= '0;
      desc_valid <= 1'b0;
    end else if (link_reset) begin
      desc_count <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) desc_valid <= 1'b0;
      if (inbound_valid[VC_DESC] && buffer_ready[VC_DESC]) begin
        desc_bits <= {desc_bits[319:0], buffer_data[VC_DESC].data};
        if (buffer_data[VC_DESC].last) begin
          desc_count <= '0;
          desc_valid <= desc_count == 4'd10 && buffer_data[VC_DESC].empty == 2'd0;
        end else if (desc_count != 4'd15) begin
          desc_count <= 4'(step(16'(desc_count)));
        end
      end
    end

  // REGISTER REQUESTS
  logic [63:0] request_bits;
  logic [1:0]  request_count;
  logic        request_valid, request_take;

  assign buffer_ready[VC_REG] = !request_valid && !link_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_bits  <= '0;
      request_count <= '0;
      request_valid <= 1'b0;
    end else if (link_reset) begin
      request_count <= '0;
      request_valid <= 1'b0;
    end else begin
      if (request_take) request_valid <= 1'b0;
      if (inbound_valid[VC_REG] && buffer_ready[VC_REG]) begin
        request_bits <= {request_bits[31:0], buffer_data[VC_REG].data};
        if (buffer_data[VC_REG].last) begin
          request_count <= '0;
          request_valid <= request_count == 2'd1 && buffer_data[VC_REG].empty == 2'd0;
        end else if (request_count != 2'd3) begin
          request_count <= 2'(step(16'(request_count)));
        end
      end
    end

  // REGISTER-BUS MASTER
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_DONE
  } master_e;

  master_e     master;
  logic [7:0]  tag, op;
  logic [15:0] address;
  logic [31:0] wdata, rdata;
  logic [9:0]  timeout;
  status_e     status;
  logic        own_address;

  assign tag         = request_bits[63:56];
  assign op          = request_bits[55:48];
  assign address     = request_bits[47:32];
  assign wdata       = request_bits[31:0];
  assign own_address = address[15:8] == 8'h60;
  assign request_take = master == MASTER_IDLE && request_valid;

  // Own registers
  logic [31:0] own_rdata;

  always_comb
    case (address[7:0])
      8'h00:   own_rdata = {29'd0, tx_operating, rx_locked, link_up};
      8'h04:   own_rdata = rx_counters.frames_in;
      8'h08:   own_rdata = tx_counters.frames_out;
      8'h0C:   own_rdata = rx_counters.crc_errors;
      8'h10:   own_rdata = rx_counters.naks;
      8'h14:   own_rdata = tx_counters.replays;
      8'h18:   own_rdata = rx_counters.lock_losses;
      8'h1C:   own_rdata = rx_counters.retrains;
      8'h20:   own_rdata = rx_counters.drops;
      default: own_rdata = '0;
    endcase

  logic [7:0] done_tag;
  logic       done_write;
  logic       reg_cpl_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      master     <= MASTER_IDLE;
      reg_valid  <= 1'b0;
      reg_req    <= '0;
      timeout    <= '0;
      status     <= ST_OK;
      rdata      <= '0;
      done_tag   <= '0;
      done_write <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      case (master)
        MASTER_IDLE: if (request_valid) begin
          done_tag   <= tag;
          done_write <= (op == 8'h01);
          rdata      <= '0;
          status     <= ST_OK;
          timeout    <= '0;
          if (op[7:1] != '0) begin
            status <= ST_BAD_ARG;
            master <= MASTER_DONE;
          end else if (own_address) begin
            rdata  <= op[0] ? 32'h0 : own_rdata;
            master <= MASTER_DONE;
          end else begin
            reg_valid <= 1'b1;
            reg_req   <= '{write: op[0], addr: address, wdata: wdata};
            master    <= MASTER_WAIT;
          end
        end

        MASTER_WAIT: begin
          timeout <= timeout + 1'b1;
          if (reg_rsp_valid) begin
            rdata  <= done_write ? 32'h0 : reg_rsp.rdata;
            status <= reg_rsp.error ? ST_BAD_ARG : ST_OK;
            master <= MASTER_DONE;
          end else if (timeout == '1) begin
            status <= ST_REG_TIMEOUT;
            master <= MASTER_DONE;
          end
        end

        MASTER_DONE: if (reg_cpl_take) master <= MASTER_IDLE;

        default: master <= MASTER_IDLE;
      endcase
    end

  // COMPLETION MERGE
  cpl_t reg_cpl;
  logic prefer_register;

  assign reg_cpl = '{
    op:       done_write ? CPL_REG_WRITE : CPL_REG_READ,
    tag:      done_tag,
    status:   status,
    gen:      8'h0,
    conn:     16'h0,
    reserved: 16'h0,
    data0:    rdata,
    data1:    32'h0
  };

  logic register_wins;

  assign register_wins   = master == MASTER_DONE && (prefer_register || !cpl_valid);
  assign cpl_write_valid = cpl_room && (master == MASTER_DONE || cpl_valid);
  assign cpl_write_data  = register_wins ? reg_cpl : cpl;
  assign reg_cpl_take    = register_wins && cpl_room;
  assign cpl_ready       = !register_wins && cpl_room;

  always_ff @(posedge clk or posedge rst)
    if (rst) prefer_register <= 1'b0;
    else if (cpl_write_valid) prefer_register <= !register_wins;

  // RECEIVE PORTS
  // Words are counted on the way in, and the count follows the last word. A body above
  // 1,522 bytes has more than 381 words, or 381 words with fewer than two unused bytes.
  localparam int FULL_WORDS = MAX_BODY_OUT / 4;  // whole words of the largest body

  for (genvar p = 0; p < PORTS; p++) begin : g_recv
    logic [RECV_WORDS_W:0] taken, counted;  // words of the frame taken, and with the one at the port
    logic                  too_long;

    assign counted  = (RECV_WORDS_W + 1)'(step(16'(taken)));
    assign too_long = taken > (RECV_WORDS_W + 1)'(FULL_WORDS)
                      || (taken == (RECV_WORDS_W + 1)'(FULL_WORDS) && recv[p].empty < 2'(4 - MAX_BODY_OUT % 4));

    assign recv_ready[p]       = recv_room[p] && (!recv[p].last || length_room[p]);
    assign recv_write_valid[p] = recv_valid[p] && recv_ready[p];

    assign recv_write_data[p]  = recv[p];
    assign length_write_valid[p] = recv_valid[p] && recv[p].last && recv_room[p];
    assign length_write_data[p]  = '{discard: recv[p].error || too_long,
                                     words:   counted[RECV_WORDS_W-1:0],
                                     empty:   recv[p].empty};

    always_ff @(posedge clk or posedge rst)
      if (rst) taken <= '0;
      else if (link_reset) taken <= '0;
      else if (recv_valid[p] && recv_ready[p]) taken <= recv[p].last ? '0 : counted;
  end

endmodule
