// Dual-band DPD actuator

module dpd_actuator #(
  parameter int KERNELS = 3
) (
  input  logic         dp_clk,
  input  logic         dp_rst_n,
  input  logic [31:0]  in_band0,
  input  logic [31:0]  in_band1,
  input  logic         in_frame,
  output logic [31:0]  out_band0,
  output logic [31:0]  out_band1,

  input  logic         obs_clk,
  input  logic [255:0] obs_in,
  output logic [255:0] obs_out,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic dp_clk_root;
  logic obs_clk_root;
  logic reg_clk_root;
  logic dp_reset_n;
  logic reg_reset_n;
  logic port_reset_n;

  logic        req;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] read_data;

  logic [1:0]      bypass;
  logic [1:0][3:0] kernel_en;
  logic [1:0][4:0] align;
  logic [1:0][1:0] tau_m1;
  logic [1:0][3:0] decay;
  logic [1:0]      swap_arm;
  logic [1:0]      swap_pending;
  logic [1:0]      bank_active;
  logic [1:0]      loaded;
  logic [1:0]      clip;
  logic [1:0]      table_we;
  logic [1:0]      table_kernel;
  logic [5:0]      table_entry;
  logic            table_half;
  logic [31:0]     table_wdata;

  logic [12:0] band0_magnitude;
  logic [12:0] band1_magnitude;
  logic [23:0] band0_product;
  logic [23:0] band1_product;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // Clock muxes
  clock_mux u_dp_clock_mux (
    .func_clk(dp_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(dp_clk_root)
  );

  clock_mux u_obs_clock_mux (
    .func_clk(obs_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(obs_clk_root)
  );

  clock_mux u_reg_clock_mux (
    .func_clk(reg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(reg_clk_root)
  );

  // Reset synchronizers
  reset_sync u_dp_reset_sync (
    .clk(dp_clk_root),
    .rst_n(dp_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(dp_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk_root),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reg_reset_n)
  );

  // Release the register port's reset into the dp_clk side as well
  reset_sync u_port_reset_sync (
    .clk(dp_clk_root),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(port_reset_n)
  );

  // Register port
  csr_port u_csr_port (
    .clk(reg_clk_root),
    .rst_n(reg_reset_n),
    .dp_rst_n(dp_reset_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .req(req),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack(ack),
    .read_data(read_data)
  );

  csr_bank #(
    .KERNELS(KERNELS)
  ) u_csr_bank (
    .clk(dp_clk_root),
    .rst_n(dp_reset_n),
    .port_rst_n(port_reset_n),
    .req(req),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack(ack),
    .read_data(read_data),
    .bypass(bypass),
    .kernel_en(kernel_en),
    .align(align),
    .tau_m1(tau_m1),
    .decay(decay),
    .swap_arm(swap_arm),
    .swap_pending(swap_pending),
    .bank_active(bank_active),
    .loaded(loaded),
    .clip(clip),
    .table_we(table_we),
    .table_kernel(table_kernel),
    .table_entry(table_entry),
    .table_half(table_half),
    .table_wdata(table_wdata)
  );

  // Bands
  dpd_band #(
    .KERNELS(KERNELS)
  ) u_band0 (
    .clk(dp_clk_root),
    .rst_n(dp_reset_n),
    .scan_en(scan_en),
    .in_sample(in_band0),
    .in_frame(in_frame),
    .out_sample(out_band0),
    .out_clip(clip[0]),
    .mag_out(band0_magnitude),
    .prod_out(band0_product),
    .mag_other(band1_magnitude),
    .prod_other(band1_product),
    .bypass(bypass[0]),
    .kernel_en(kernel_en[0]),
    .align(align[0]),
    .tau_m1(tau_m1[0]),
    .decay(decay[0]),
    .swap_arm(swap_arm[0]),
    .swap_pending(swap_pending[0]),
    .bank_active(bank_active[0]),
    .loaded(loaded[0]),
    .table_we(table_we[0]),
    .table_kernel(table_kernel),
    .table_entry(table_entry),
    .table_half(table_half),
    .table_wdata(table_wdata)
  );

  dpd_band #(
    .KERNELS(KERNELS)
  ) u_band1 (
    .clk(dp_clk_root),
    .rst_n(dp_reset_n),
    .scan_en(scan_en),
    .in_sample(in_band1),
    .in_frame(in_frame),
    .out_sample(out_band1),
    .out_clip(clip[1]),
    .mag_out(band1_magnitude),
    .prod_out(band1_product),
    .mag_other(band0_magnitude),
    .prod_other(band0_product),
    .bypass(bypass[1]),
    .kernel_en(kernel_en[1]),
    .align(align[1]),
    .tau_m1(tau_m1[1]),
    .decay(decay[1]),
    .swap_arm(swap_arm[1]),
    .swap_pending(swap_pending[1]),
    .bank_active(bank_active[1]),
    .loaded(loaded[1]),
    .table_we(table_we[1]),
    .table_kernel(table_kernel),
    .table_entry(table_entry),
    .table_half(table_half),
    .table_wdata(table_wdata)
  );

  // Capture bus
  capture_pipe #(
    .WIDTH(256)
  ) u_capture_pipe (
    .clk(obs_clk_root),
    .obs_in(obs_in),
    .obs_out(obs_out)
  );

  // Check that no acknowledge rises while the dp_clk side is held in reset
  // The reset must be seen at two earlier reg_clk samples, because the
  // acknowledge spends two more cycles in its synchronizer. The check reads
  // the synchronized reset, which test_mode holds inactive.
  assert property (@(posedge reg_clk_root) disable iff (!reg_reset_n)
    $past(!dp_reset_n, 4) && $past(!dp_reset_n, 3) |-> !$rose(csr_ack));

endmodule
