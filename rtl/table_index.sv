// Table read addresses

module table_index #(
  parameter int KERNELS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [KERNELS-1:0]        enable,
  input  logic [12:0]               own_mag,
  input  logic [12:0]               other_mag,
  input  logic [12:0]               tap_mag,
  input  logic [12:0]               env_index,
  output logic [KERNELS-1:0]        read_enable,
  output logic [KERNELS-1:0][12:0]  index
);

  // Register each kernel's enable beside its address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= enable;
    end
  end

  // Register the magnitudes. The envelope register itself is the kernel 1 address.
  logic [12:0] own_index;

  always_ff @(posedge clk) begin
    own_index <= own_mag;
  end

  assign index[0] = own_index;
  assign index[1] = env_index;

  if (KERNELS > 2) begin : g_cross
    logic [12:0] cross_index;

    always_ff @(posedge clk) begin
      cross_index <= other_mag;
    end

    assign index[2] = cross_index;
  end

  if (KERNELS > 3) begin : g_tap
    logic [12:0] tap_index;

    always_ff @(posedge clk) begin
      tap_index <= tap_mag;
    end

    assign index[3] = tap_index;
  end

endmodule
