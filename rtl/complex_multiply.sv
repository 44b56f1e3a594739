// Two-cycle complex product

module complex_multiply #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic [23:0]        a,
  input  logic [23:0]        b,
  output logic signed [24:0] real_part,
  output logic signed [24:0] imag_part
);

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [6:0]  b_i_high;
  logic signed [6:0]  b_q_high;
  logic signed [6:0]  b_i_low;
  logic signed [6:0]  b_q_low;

  assign a_i = a[11:0];
  assign a_q = a[23:12];
  assign b_i_high = 7'(signed'(b[11:6]));
  assign b_q_high = 7'(signed'(b[23:18]));
  assign b_i_low = {1'b0, b[5:0]};
  assign b_q_low = {1'b0, b[17:12]};

  // Register the partial products of each half of b
  logic signed [17:0] ii_high;
  logic signed [17:0] ii_low;
  logic signed [17:0] qq_high;
  logic signed [17:0] qq_low;
  logic signed [17:0] iq_high;
  logic signed [17:0] iq_low;
  logic signed [17:0] qi_high;
  logic signed [17:0] qi_low;

  always_ff @(posedge clk) begin
    ii_high <= 18'(a_i * b_i_high);
    ii_low <= 18'(a_i * b_i_low);
    qq_high <= 18'(a_q * b_q_high);
    qq_low <= 18'(a_q * b_q_low);
    iq_high <= 18'(a_i * b_q_high);
    iq_low <= 18'(a_i * b_q_low);
    qi_high <= 18'(a_q * b_i_high);
    qi_low <= 18'(a_q * b_i_low);
  end

  // Add the four partial products of each part
  if (CONJUGATE) begin : g_conjugate
    assign real_part = ((25'(ii_high) + 25'(qq_high)) <<< 6) + 25'(ii_low) + 25'(qq_low);
    assign imag_part = ((25'(qi_high) - 25'(iq_high)) <<< 6) + 25'(qi_low) - 25'(iq_low);
  end else begin : g_plain
    assign real_part = ((25'(ii_high) - 25'(qq_high)) <<< 6) + 25'(ii_low) - 25'(qq_low);
    assign imag_part = ((25'(iq_high) + 25'(qi_high)) <<< 6) + 25'(iq_low) + 25'(qi_low);
  end

endmodule
