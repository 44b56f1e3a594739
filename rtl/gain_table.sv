// Gain table and interpolation

module gain_table (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        bank,
  input  logic        read_enable,
  input  logic [12:0] index,
  input  logic        write_enable,
  input  logic [5:0]  write_entry,
  input  logic        write_half,
  input  logic [31:0] write_data,
  output logic [23:0] gain
);

  logic [63:0] read_word;
  logic [6:0]  fraction;

  // Read the active bank and write the shadow bank, one half a write
  sram_2p_128x64 u_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({bank, index[12:7]}),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address ({~bank, write_entry}),
    .write_data    ({write_data, write_data}),
    .write_mask    ({{32{write_half}}, {32{~write_half}}})
  );

  // Hold the fraction beside the read
  always_ff @(posedge gated_clk) begin
    fraction <= index[6:0];
  end

  // Interpolate each part
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] coefficient;
    logic signed [15:0] slope;
    logic signed [19:0] upper;
    logic signed [19:0] lower;
    logic signed [12:0] rounded;
    logic        [11:0] part_gain;

    assign coefficient = read_word[16*part +: 16];
    assign slope = read_word[32 + 16*part +: 16];

    // Form c << 3 + s f[6:4] and s f[3:0]. The fraction is split so that the
    // step behind the read stays short.
    always_ff @(posedge gated_clk) begin
      upper <= (20'(coefficient) <<< 3) + slope * signed'({1'b0, fraction[6:4]});
      lower <= slope * signed'({1'b0, fraction[3:0]});
    end

    // Add, round by 11 bits and saturate to 12 bits
    assign rounded = 13'(((24'(upper) <<< 4) + 24'(lower) + 24'sd1024) >>> 11);

    always_ff @(posedge gated_clk) begin
      if (rounded > 13'sd2047) begin
        part_gain <= 12'h7ff;
      end else if (rounded < -13'sd2048) begin
        part_gain <= 12'h800;
      end else begin
        part_gain <= rounded[11:0];
      end
    end

    assign gain[12*part +: 12] = part_gain;
  end

endmodule
