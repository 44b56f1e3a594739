// CORDIC magnitude

module magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_mark,
  input  logic [31:0] in_sample,
  input  logic [15:0] in_abs_i,
  input  logic [15:0] in_abs_q,
  output logic        out_valid,
  output logic        out_mark,
  output logic [31:0] out_sample,
  output logic [12:0] out_mag
);

  localparam int STAGES = 8;

  logic [31:0] sample [1:STAGES-1];
  logic        valid  [1:STAGES-1];
  logic        mark   [1:STAGES-1];

  // Carry the sample, its mark and its valid bit beside the iterations
  always_ff @(posedge clk) begin
    sample[1] <= in_sample;
    mark[1] <= in_mark;
    for (int s = 2; s < STAGES; s++) begin
      sample[s] <= sample[s-1];
      mark[s] <= mark[s-1];
    end
    out_sample <= sample[STAGES-1];
    out_mark <= mark[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (int s = 2; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
      out_valid <= valid[STAGES-1];
    end
  end

  // Run iterations 0 and 1 on x and y scaled down by 4 and by 2, since their
  // low bits are zero
  logic        [16:0] x_quarter;
  logic signed [16:0] y_quarter;
  logic signed [18:0] x_quarter_wide;
  logic signed [18:0] y_quarter_wide;
  logic        [17:0] x_half;
  logic signed [17:0] y_half;

  always_ff @(posedge clk) begin
    x_quarter <= {1'b0, in_abs_i} + {1'b0, in_abs_q};
    y_quarter <= {1'b0, in_abs_q} - {1'b0, in_abs_i};
  end

  assign x_quarter_wide = {2'b00, x_quarter};
  assign y_quarter_wide = 19'(y_quarter);

  always_ff @(posedge clk) begin
    if (y_quarter < 0) begin
      x_half <= 18'((x_quarter_wide <<< 1) - y_quarter_wide);
      y_half <= 18'((y_quarter_wide <<< 1) + x_quarter_wide);
    end else begin
      x_half <= 18'((x_quarter_wide <<< 1) + y_quarter_wide);
      y_half <= 18'((y_quarter_wide <<< 1) - x_quarter_wide);
    end
  end

  // Run iterations 2 to 6 at full scale. x stays positive and below 2**19, and
  // y stays within 2**17 either way.
  logic        [18:0] x [3:STAGES-1];
  logic signed [18:0] y [3:STAGES-1];

  for (genvar i = 2; i < STAGES - 1; i++) begin : g_iteration
    logic        [18:0] x_in;
    logic signed [18:0] y_in;
    logic signed [19:0] x_wide;
    logic signed [19:0] y_wide;
    logic signed [19:0] x_step;
    logic signed [19:0] y_step;

    if (i == 2) begin : g_first
      assign x_in = {x_half, 1'b0};
      assign y_in = {y_half, 1'b0};
    end else begin : g_next
      assign x_in = x[i];
      assign y_in = y[i];
    end

    assign x_wide = {1'b0, x_in};
    assign y_wide = 20'(y_in);
    assign x_step = x_wide >>> i;
    assign y_step = y_wide >>> i;

    always_ff @(posedge clk) begin
      if (y_in < 0) begin
        x[i+1] <= 19'(x_wide - y_step);
        y[i+1] <= 19'(y_wide + x_step);
      end else begin
        x[i+1] <= 19'(x_wide + y_step);
        y[i+1] <= 19'(y_wide - x_step);
      end
    end
  end

  // Finish iteration 7 with x alone and clamp x >> 5 to 13 bits
  logic signed [19:0] last_x_wide;
  logic signed [19:0] last_y_step;
  logic        [13:0] last_scaled;

  assign last_x_wide = {1'b0, x[STAGES-1]};
  assign last_y_step = 20'(y[STAGES-1]) >>> (STAGES - 1);

  always_comb begin
    if (y[STAGES-1] < 0) begin
      last_scaled = 14'((last_x_wide - last_y_step) >>> 5);
    end else begin
      last_scaled = 14'((last_x_wide + last_y_step) >>> 5);
    end
  end

  always_ff @(posedge clk) begin
    out_mag <= last_scaled[13] ? 13'h1fff : last_scaled[12:0];
  end

endmodule
