// Basis terms

module basis #(
  parameter int KERNELS = 3
) (
  input  logic                      clk,
  input  logic [1:0]                tau_m1,
  input  logic [23:0]               in_rounded,
  input  logic [12:0]               in_mag,
  input  logic [23:0]               prod_other,
  output logic [23:0]               prod_out,
  output logic [12:0]               tap_mag,
  output logic [KERNELS-1:0][23:0]  term
);

  // The rounded sample line also delays b0 to the kernels
  localparam int DEPTH = (KERNELS > 3) ? 7 : 4;

  logic [23:0] rounded_line [1:DEPTH];
  logic [23:0] delayed_tap;
  logic [23:0] delayed_tap_line [1:4];

  // Shift the rounded aligned samples
  always_ff @(posedge clk) begin
    rounded_line[1] <= in_rounded;
    for (int k = 2; k <= DEPTH; k++) begin
      rounded_line[k] <= rounded_line[k-1];
    end
  end

  // Select b1 = b0[t - tau] beside the aligned register. TAU is sampled in this
  // one cycle for b1, b3, p and the kernel 3 index.
  always_ff @(posedge clk) begin
    case (tau_m1)
      2'd0: delayed_tap <= in_rounded;
      2'd1: delayed_tap <= rounded_line[1];
      2'd2: delayed_tap <= rounded_line[2];
      default: delayed_tap <= rounded_line[3];
    endcase
  end

  // Delay b1 to the kernels
  always_ff @(posedge clk) begin
    delayed_tap_line[1] <= delayed_tap;
    for (int k = 2; k <= 4; k++) begin
      delayed_tap_line[k] <= delayed_tap_line[k-1];
    end
  end

  assign term[0] = rounded_line[4];
  assign term[1] = delayed_tap_line[4];

  // Conjugate product p = b0 conj(b1) for the other band, and cross-band product b2 = b0 p_other
  if (KERNELS > 2) begin : g_cross
    logic signed [24:0] own_real;
    logic signed [24:0] own_imag;
    logic signed [24:0] cross_real;
    logic signed [24:0] cross_imag;
    logic        [23:0] cross_term;

    complex_multiply #(
      .CONJUGATE (1'b1)
    ) u_own_product (
      .clk       (clk),
      .a         (in_rounded),
      .b         (delayed_tap),
      .real_part (own_real),
      .imag_part (own_imag)
    );

    always_ff @(posedge clk) begin
      prod_out[11:0] <= round_product(own_real);
      prod_out[23:12] <= round_product(own_imag);
    end

    complex_multiply #(
      .CONJUGATE (1'b0)
    ) u_cross_product (
      .clk       (clk),
      .a         (rounded_line[2]),
      .b         (prod_other),
      .real_part (cross_real),
      .imag_part (cross_imag)
    );

    always_ff @(posedge clk) begin
      cross_term[11:0] <= round_product(cross_real);
      cross_term[23:12] <= round_product(cross_imag);
    end

    assign term[2] = cross_term;
  end else begin : g_no_cross
    assign prod_out = '0;
  end

  // Second tap b3 = b0[t - 2 tau] and its magnitude
  if (KERNELS > 3) begin : g_second_tap
    logic [12:0] mag_line [1:7];
    logic [23:0] second_tap;
    logic [23:0] second_tap_line [1:4];

    always_ff @(posedge clk) begin
      mag_line[1] <= in_mag;
      for (int k = 2; k <= 7; k++) begin
        mag_line[k] <= mag_line[k-1];
      end
    end

    always_ff @(posedge clk) begin
      case (tau_m1)
        2'd0: begin
          second_tap <= rounded_line[1];
          tap_mag <= mag_line[1];
        end
        2'd1: begin
          second_tap <= rounded_line[3];
          tap_mag <= mag_line[3];
        end
        2'd2: begin
          second_tap <= rounded_line[5];
          tap_mag <= mag_line[5];
        end
        default: begin
          second_tap <= rounded_line[7];
          tap_mag <= mag_line[7];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      second_tap_line[1] <= second_tap;
      for (int k = 2; k <= 4; k++) begin
        second_tap_line[k] <= second_tap_line[k-1];
      end
    end

    assign term[3] = second_tap_line[4];
  end else begin : g_no_second_tap
    assign tap_mag = '0;
  end

  // Round by 12 bits and saturate to 12 bits
  function automatic logic [11:0] round_product(input logic signed [24:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((value + 25'sd2048) >>> 12);
    if (rounded > 13'sd2047) begin
      round_product = 12'h7ff;
    end else if (rounded < -13'sd2048) begin
      round_product = 12'h800;
    end else begin
      round_product = rounded[11:0];
    end
  endfunction

endmodule
