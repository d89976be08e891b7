// Exhaustive single and double bit errors through the SECDED encoder and decoder.
`timescale 1ns/1ps

module secded_width_check #(
  parameter int DATA_W = 32
) (
  output logic done
);
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W);
  localparam int CODE_W = DATA_W + CHECK_W + 1;
  localparam int PATTERNS = 6;

  logic [DATA_W-1:0] data;
  logic [CODE_W-1:0] code;
  logic [CODE_W-1:0] received;
  logic [DATA_W-1:0] decoded;
  logic              single;
  logic              uncorrectable;

  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(data), .code(code));
  secded_dec #(.DATA_W(DATA_W)) u_dec (.code(received), .data(decoded), .single(single),
                                       .uncorrectable(uncorrectable));

  function automatic logic [DATA_W-1:0] pattern(input int n);
    logic [DATA_W-1:0] value;
    case (n)
      0: value = '0;
      1: value = '1;
      2: for (int i = 0; i < DATA_W; i++) value[i] = i[0];
      default:
        for (int i = 0; i < DATA_W; i++) value[i] = 1'($urandom_range(1));
    endcase
    return value;
  endfunction

  int clean_errors;
  int single_errors;
  int double_errors;
  int layout_errors;

  initial begin
    done = 0;
    clean_errors = 0;
    single_errors = 0;
    double_errors = 0;
    layout_errors = 0;

    for (int p = 0; p < PATTERNS; p++) begin
      data = pattern(p);
      received = 'x;
      #1;
      if (code[DATA_W-1:0] !== data) layout_errors++;

      // CLEAN WORD
      received = code;
      #1;
      if (decoded !== data || single !== 1'b0 || uncorrectable !== 1'b0) clean_errors++;

      // EVERY SINGLE ERROR
      for (int i = 0; i < CODE_W; i++) begin
        received = code;
        received[i] = ~received[i];
        #1;
        if (decoded !== data || single !== 1'b1 || uncorrectable !== 1'b0) begin
          if (single_errors < 4)
            $display("  width %0d bit %0d: data %h expected %h single %b uncorrectable %b",
                     DATA_W, i, decoded, data, single, uncorrectable);
          single_errors++;
        end
      end

      // EVERY DOUBLE ERROR
      for (int i = 0; i < CODE_W; i++)
        for (int j = i + 1; j < CODE_W; j++) begin
          received = code;
          received[i] = ~received[i];
          received[j] = ~received[j];
          #1;
          if (uncorrectable !== 1'b1) begin
            if (double_errors < 4)
              $display("  width %0d bits %0d,%0d: single %b uncorrectable %b",
                       DATA_W, i, j, single, uncorrectable);
            double_errors++;
          end
        end
    end

    $display("%s secded width %0d: code in systematic form (%0d mismatches)",
             layout_errors == 0 ? "PASS" : "FAIL", DATA_W, layout_errors);
    $display("%s secded width %0d: clean words decode without a flag (%0d mismatches)",
             clean_errors == 0 ? "PASS" : "FAIL", DATA_W, clean_errors);
    $display("%s secded width %0d: all %0d single errors corrected and flagged, %0d patterns (%0d mismatches)",
             single_errors == 0 ? "PASS" : "FAIL", DATA_W, CODE_W, PATTERNS, single_errors);
    $display("%s secded width %0d: all %0d double errors flagged, %0d patterns (%0d mismatches)",
             double_errors == 0 ? "PASS" : "FAIL", DATA_W, CODE_W * (CODE_W - 1) / 2, PATTERNS,
             double_errors);
    done = 1;
  end
endmodule

module secded_tb;
  // Page table entries of A and B, a bus word, a state record word, the connection
  // constants and a byte
  localparam int WIDTHS[6] = '{26, 27, 32, 64, 166, 8};

  logic [5:0] done;

  for (genvar w = 0; w < 6; w++) begin : g_width
    secded_width_check #(.DATA_W(WIDTHS[w])) u_check (.done(done[w]));
  end

  initial begin
    wait (&done);
    $display("DONE secded_tb at %0.1f us", $realtime / 1000.0);
    $finish;
  end
endmodule
