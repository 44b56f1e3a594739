// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // These two flops stay out of the scan chains, so they can use the kit's
  // flop with an asynchronous clear. Only the reset synchronizers and the
  // register port's request line use it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the reset inactive in test mode
  assign rst_n_sync = second_stage | test_mode;

endmodule
