// Scan clock mux

module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // Select the scan clock in test mode
  assign clk = test_mode ? scan_clk : func_clk;

endmodule
