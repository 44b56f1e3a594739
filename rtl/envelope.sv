// Filtered envelope

module envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [12:0] in_mag,
  input  logic [3:0]  decay,
  output logic [12:0] env_index
);

  logic [20:0] env;
  logic        attack;
  logic [20:0] decayed;

  // Compare on the 13 magnitude bits, since the fraction below them is zero
  assign attack = in_mag > env[20:8];
  assign decayed = env - (env >> decay);

  // Keep this a single register loop with the reset and valid gates inside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      env <= '0;
    end else if (in_valid) begin
      if (attack) begin
        env <= {in_mag, 8'd0};
      end else begin
        env <= decayed;
      end
    end
  end

  assign env_index = env[20:8];

endmodule
