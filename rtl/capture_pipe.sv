// Observation capture pipe

module capture_pipe #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] obs_in,
  output logic [WIDTH-1:0] obs_out
);

  logic [WIDTH-1:0] first_stage;

  // Pass the bus through two stages
  always_ff @(posedge clk) begin
    first_stage <= obs_in;
    obs_out <= first_stage;
  end

endmodule
