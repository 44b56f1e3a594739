// Predistortion band

module dpd_band #(
  parameter int KERNELS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] in_sample,
  input  logic        in_frame,
  output logic [31:0] out_sample,
  output logic        out_clip,
  output logic [12:0] mag_out,
  output logic [23:0] prod_out,
  input  logic [12:0] mag_other,
  input  logic [23:0] prod_other,
  input  logic        bypass,
  input  logic [3:0]  kernel_en,
  input  logic [4:0]  align,
  input  logic [1:0]  tau_m1,
  input  logic [3:0]  decay,
  input  logic        swap_arm,
  output logic        swap_pending,
  output logic        bank_active,
  output logic        loaded,
  input  logic        table_we,
  input  logic [1:0]  table_kernel,
  input  logic [5:0]  table_entry,
  input  logic        table_half,
  input  logic [31:0] table_wdata
);

  // Stages from the aligned register to the output register
  localparam int CONTROL_DEPTH = 7;

  logic [31:0] input_sample;
  logic        input_mark;
  logic        input_valid;
  logic        armed;
  logic        in_flight;
  logic        place_mark;
  logic        swap_now;

  // Mark the first valid frame sample after an arm
  assign place_mark = (armed | swap_arm) & in_frame;

  always_ff @(posedge clk) begin
    input_sample <= in_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_mark <= 1'b0;
      armed <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      input_valid <= 1'b1;
      input_mark <= place_mark;
      armed <= (armed | swap_arm) & ~in_frame;
      in_flight <= (in_flight & ~swap_now) | place_mark;
    end
  end

  assign swap_pending = armed | in_flight;

  // Check the register bank's rules for a pending swap
  assert property (@(posedge clk) disable iff (!rst_n) !(swap_arm && swap_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(table_we && swap_pending));

  // Fold the sample into the first CORDIC quadrant
  logic [31:0] folded_sample;
  logic        folded_mark;
  logic        folded_valid;
  logic [15:0] abs_i;
  logic [15:0] abs_q;

  always_ff @(posedge clk) begin
    abs_i <= input_sample[15] ? 16'(-input_sample[15:0]) : input_sample[15:0];
    abs_q <= input_sample[31] ? 16'(-input_sample[31:16]) : input_sample[31:16];
    folded_sample <= input_sample;
    folded_mark <= input_mark;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      folded_valid <= 1'b0;
    end else begin
      folded_valid <= input_valid;
    end
  end

  // Magnitude
  logic        word_valid;
  logic        word_mark;
  logic [31:0] word_sample;
  logic [12:0] word_mag;

  magnitude u_magnitude (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (folded_valid),
    .in_mark    (folded_mark),
    .in_sample  (folded_sample),
    .in_abs_i   (abs_i),
    .in_abs_q   (abs_q),
    .out_valid  (word_valid),
    .out_mark   (word_mark),
    .out_sample (word_sample),
    .out_mag    (word_mag)
  );

  // Alignment
  logic        aligned_valid;
  logic [45:0] aligned_word;
  logic [23:0] aligned_rounded;
  logic        aligned_mark;
  logic [12:0] aligned_mag;
  logic [31:0] aligned_sample;

  align_delay u_align_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .align       (align),
    .in_valid    (word_valid),
    .in_word     ({word_mark, word_mag, word_sample}),
    .out_valid   (aligned_valid),
    .out_word    (aligned_word),
    .out_rounded (aligned_rounded)
  );

  assign aligned_mark = aligned_word[45];
  assign aligned_mag = aligned_word[44:32];
  assign aligned_sample = aligned_word[31:0];
  assign mag_out = aligned_mag;

  // Count down from the pending mark's write to its read
  // ALIGN cannot change while a swap is pending, so the mark is read exactly
  // ALIGN + 1 cycles after its write. An older mark read again after ALIGN
  // was raised comes before that and must not swap.
  logic       mark_written;
  logic [5:0] mark_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_written <= 1'b0;
      mark_wait <= '0;
    end else if (word_mark && in_flight) begin
      mark_written <= 1'b1;
      mark_wait <= 6'(align) + 6'd1;
    end else begin
      if (swap_now) begin
        mark_written <= 1'b0;
      end
      if (mark_wait != '0) begin
        mark_wait <= mark_wait - 6'd1;
      end
    end
  end

  // Flip the bank when the pending mark reaches the tables
  assign swap_now = in_flight & aligned_mark & mark_written & (mark_wait == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      loaded <= 1'b0;
    end else if (swap_now) begin
      bank_active <= ~bank_active;
      loaded <= 1'b1;
    end
  end

  // Envelope
  logic [12:0] env_index;

  envelope u_envelope (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aligned_valid),
    .in_mag    (aligned_mag),
    .decay     (decay),
    .env_index (env_index)
  );

  // Basis terms
  logic [12:0]               tap_mag;
  logic [KERNELS-1:0][23:0]  term;

  basis #(
    .KERNELS (KERNELS)
  ) u_basis (
    .clk        (clk),
    .tau_m1     (tau_m1),
    .in_rounded (aligned_rounded),
    .in_mag     (aligned_mag),
    .prod_other (prod_other),
    .prod_out   (prod_out),
    .tap_mag    (tap_mag),
    .term       (term)
  );

  // Table addresses and enables
  logic [KERNELS-1:0]        kernel_enable;
  logic [KERNELS-1:0]        read_enable;
  logic [KERNELS-1:0][12:0]  index;

  assign kernel_enable = kernel_en[KERNELS-1:0] & {KERNELS{loaded | swap_now}};

  table_index #(
    .KERNELS (KERNELS)
  ) u_table_index (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (kernel_enable),
    .own_mag     (aligned_mag),
    .other_mag   (mag_other),
    .tap_mag     (tap_mag),
    .env_index   (env_index),
    .read_enable (read_enable),
    .index       (index)
  );

  // Carry valid, bypass and the aligned sample to the output
  logic        valid_line  [1:CONTROL_DEPTH];
  logic        bypass_line [1:CONTROL_DEPTH];
  logic [31:0] sample_line [1:CONTROL_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= CONTROL_DEPTH; s++) begin
        valid_line[s] <= 1'b0;
      end
    end else begin
      valid_line[1] <= aligned_valid;
      for (int s = 2; s <= CONTROL_DEPTH; s++) begin
        valid_line[s] <= valid_line[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bypass_line[1] <= bypass;
    sample_line[1] <= aligned_sample;
    for (int s = 2; s <= CONTROL_DEPTH; s++) begin
      bypass_line[s] <= bypass_line[s-1];
      sample_line[s] <= sample_line[s-1];
    end
  end

  // Kernel enables, clock gates and tables
  logic [KERNELS-1:0]        gated_clk;
  logic [KERNELS-1:0]        sum_enable;
  logic [KERNELS-1:0][23:0]  gain;

  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    logic [4:0] enable_line;
    logic       gate_enable;

    // Carry the enable down the kernel as an ungated valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_line <= '0;
      end else begin
        enable_line <= {enable_line[3:0], read_enable[k]};
      end
    end

    assign sum_enable[k] = enable_line[4];

    // Open at once on enable, close once the kernel has drained
    assign gate_enable = (kernel_en[k] & loaded) | read_enable[k] | (|enable_line[3:0]);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[k])
    );

    gain_table u_gain_table (
      .clk          (clk),
      .gated_clk    (gated_clk[k]),
      .bank         (bank_active),
      .read_enable  (read_enable[k]),
      .index        (index[k]),
      .write_enable (table_we & (table_kernel == 2'(k))),
      .write_entry  (table_entry),
      .write_half   (table_half),
      .write_data   (table_wdata),
      .gain         (gain[k])
    );
  end

  // Products, sum and output register
  kernel #(
    .KERNELS (KERNELS)
  ) u_kernel (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .term          (term),
    .gain          (gain),
    .sum_enable    (sum_enable),
    .out_valid     (valid_line[CONTROL_DEPTH]),
    .out_bypass    (bypass_line[CONTROL_DEPTH]),
    .bypass_sample (sample_line[CONTROL_DEPTH]),
    .out_sample    (out_sample),
    .out_clip      (out_clip)
  );

endmodule
