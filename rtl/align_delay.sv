// Band alignment delay

module align_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  align,
  input  logic        in_valid,
  input  logic [45:0] in_word,
  output logic        out_valid,
  output logic [45:0] out_word,
  output logic [23:0] out_rounded
);

  logic [4:0]  write_address;
  logic [4:0]  read_address;
  logic        read_enable;
  logic [4:0]  align_used;
  logic [45:0] read_word;
  logic [45:0] direct_word;
  logic        direct_select;
  logic [5:0]  written_count;
  logic [6:0]  written_total;
  logic        keep;
  logic [45:0] selected_word;
  logic [45:0] aligned_word;

  // Advance the write pointer every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 5'd1;
    end
  end

  // Sample ALIGN once, so that the address, the direct path and the count check agree
  always_ff @(posedge clk) begin
    read_address <= write_address + 5'd1 - align;
    read_enable <= align != 5'd0;
    align_used <= align;
  end

  sram_2p_32x46 u_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (in_word),
    .write_mask    ({46{1'b1}})
  );

  // Keep the word written on the same edge for ALIGN 0
  always_ff @(posedge clk) begin
    direct_word <= in_word;
    direct_select <= align_used == 5'd0;
  end

  // Count valid writes since reset, saturating at 32
  assign written_total = {1'b0, written_count} + {6'd0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
      keep <= 1'b0;
    end else begin
      written_count <= written_count[5] ? written_count : written_total[5:0];
      keep <= written_total > {2'b00, align_used};
    end
  end

  // Zero a word not written since reset
  assign selected_word = direct_select ? direct_word : read_word;
  assign aligned_word = keep ? selected_word : '0;

  always_ff @(posedge clk) begin
    out_word <= aligned_word;
    out_rounded[11:0] <= round12(aligned_word[15:3]);
    out_rounded[23:12] <= round12(aligned_word[31:19]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= keep;
    end
  end

  // Round half up to 12 bits with saturation. Bits [2:0] cannot change the result, so they are not passed.
  function automatic logic [11:0] round12(input logic [12:0] upper);
    logic [12:0] rounded;
    rounded = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    if (rounded[12:11] == 2'b01) begin
      round12 = 12'h7ff;
    end else begin
      round12 = rounded[11:0];
    end
  endfunction

endmodule
