// Kernel products and output sum

module kernel #(
  parameter int KERNELS = 3
) (
  input  logic                      clk,
  input  logic [KERNELS-1:0]        gated_clk,
  input  logic [KERNELS-1:0][23:0]  term,
  input  logic [KERNELS-1:0][23:0]  gain,
  input  logic [KERNELS-1:0]        sum_enable,
  input  logic                      out_valid,
  input  logic                      out_bypass,
  input  logic [31:0]               bypass_sample,
  output logic [31:0]               out_sample,
  output logic                      out_clip
);

  logic signed [24:0] product_i [KERNELS];
  logic signed [24:0] product_q [KERNELS];

  // Multiply each kernel on its own gated clock
  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    logic signed [24:0] multiply_real;
    logic signed [24:0] multiply_imag;
    logic signed [24:0] kernel_i;
    logic signed [24:0] kernel_q;

    complex_multiply #(
      .CONJUGATE (1'b0)
    ) u_multiply (
      .clk       (gated_clk[k]),
      .a         (term[k]),
      .b         (gain[k]),
      .real_part (multiply_real),
      .imag_part (multiply_imag)
    );

    always_ff @(posedge gated_clk[k]) begin
      kernel_i <= multiply_real;
      kernel_q <= multiply_imag;
    end

    assign product_i[k] = kernel_i;
    assign product_q[k] = kernel_q;
  end

  // Sum the kernels whose enable has arrived
  logic signed [26:0] total_i;
  logic signed [26:0] total_q;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int k = 0; k < KERNELS; k++) begin
      if (sum_enable[k]) begin
        total_i = total_i + 27'(product_i[k]);
        total_q = total_q + 27'(product_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // Zero an invalid sample, else select bypass or the rounded sum
  always_ff @(posedge clk) begin
    if (!out_valid) begin
      out_sample <= '0;
    end else if (out_bypass) begin
      out_sample <= bypass_sample;
    end else begin
      out_sample[15:0] <= round_output(sum_i);
      out_sample[31:16] <= round_output(sum_q);
    end
  end

  // Flag a rounded sum that the output register clips
  assign out_clip = out_valid & ~out_bypass & (clips_output(sum_i) | clips_output(sum_q));

  // Round by 6 bits and saturate to 16 bits
  function automatic logic [15:0] round_output(input logic signed [26:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 27'sd32) >>> 6);
    if (rounded > 21'sd32767) begin
      round_output = 16'h7fff;
    end else if (rounded < -21'sd32768) begin
      round_output = 16'h8000;
    end else begin
      round_output = rounded[15:0];
    end
  endfunction

  function automatic logic clips_output(input logic signed [26:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 27'sd32) >>> 6);
    clips_output = (rounded > 21'sd32767) || (rounded < -21'sd32768);
  endfunction

endmodule
