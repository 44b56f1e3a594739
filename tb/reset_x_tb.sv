// Four-state reset testbench

`timescale 1ns/1ps

// Cell under test, the released cell unless the build defines another
`ifndef DPD_TOP
`define DPD_TOP dpd_actuator
`endif

module reset_x_tb;

  localparam real DP_PERIOD_NS = 0.8138;
  localparam real OBS_PERIOD_NS = 2.0345;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int ACK_TIMEOUT = 40;

  logic         dp_clk = 1'b0;
  logic         obs_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         dp_rst_n;
  logic         reg_rst_n;
  logic [31:0]  in_band0;
  logic [31:0]  in_band1;
  logic         in_frame;
  wire  [31:0]  out_band0;
  wire  [31:0]  out_band1;
  logic [255:0] obs_in;
  wire  [255:0] obs_out;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [15:0]  scan_out;

  // Only the straps are known at the start
  `DPD_TOP dut (
    .dp_clk    (dp_clk),
    .dp_rst_n  (dp_rst_n),
    .in_band0  (in_band0),
    .in_band1  (in_band1),
    .in_frame  (in_frame),
    .out_band0 (out_band0),
    .out_band1 (out_band1),
    .obs_clk   (obs_clk),
    .obs_in    (obs_in),
    .obs_out   (obs_out),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_clk  (1'b0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  bit clocks_on;
  bit dp_checking;
  bit reg_checking;
  bit traffic;
  int unknown_count;
  int samples_sent;
  int failures;

  // Start the clocks once the resets are applied
  // An edge with the reset itself unknown would trip the design's own
  // assertions, which are disabled only by a known reset.
  initial begin
    wait (clocks_on);
    forever #(DP_PERIOD_NS / 2) dp_clk = ~dp_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(OBS_PERIOD_NS / 2) obs_clk = ~obs_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Start the data path checks at the second dp_clk edge of the first reset
  initial begin
    @(negedge dp_rst_n);
    repeat (2) @(posedge dp_clk);
    dp_checking = 1'b1;
    $display("reset_x_tb: %t data path checks start", $realtime);
  end

  // Start the register port checks at the second reg_clk edge of the first reset
  initial begin
    @(negedge reg_rst_n);
    repeat (2) @(posedge reg_clk);
    reg_checking = 1'b1;
    $display("reset_x_tb: %t register port checks start", $realtime);
  end

  // Report an unknown value
  task automatic unknown(input string name, input logic [63:0] value);
    if (unknown_count < 10) begin
      $display("reset_x_tb: %t %s is unknown (%h)", $realtime, name, value);
    end
    unknown_count++;
  endtask

  // Check the outputs and envelopes between the edges
  always @(negedge dp_clk) begin
    if (dp_checking) begin
      if ($isunknown(out_band0)) unknown("out_band0", 64'(out_band0));
      if ($isunknown(out_band1)) unknown("out_band1", 64'(out_band1));
      if ($isunknown(dut.u_band0.u_envelope.env)) unknown("u_band0.u_envelope.env", 64'(dut.u_band0.u_envelope.env));
      if ($isunknown(dut.u_band1.u_envelope.env)) unknown("u_band1.u_envelope.env", 64'(dut.u_band1.u_envelope.env));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if ($isunknown(csr_ack)) unknown("csr_ack", 64'(csr_ack));
      if ($isunknown(csr_rdata)) unknown("csr_rdata", 64'(csr_rdata));
    end
  end

  // Drive one sample a cycle on each band, with a frame strobe every 16
  always @(negedge dp_clk) begin
    if (traffic) begin
      in_band0 <= $urandom;
      in_band1 <= $urandom;
      in_frame <= samples_sent % 16 == 0;
      samples_sent++;
    end
  end

  // Perform one register access and return the read data
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;

    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      #(REG_PERIOD_NS / 4);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    read_data = csr_rdata;
    csr_req = 1'b0;
    if (csr_ack !== 1'b1) begin
      $display("reset_x_tb: %s of 0x%h got no csr_ack in %0d cycles", write ? "write" : "read", address, ACK_TIMEOUT);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] value;

    // Leave every input but the straps unknown, then apply both resets
    $timeformat(-9, 3, " ns", 12);
    #2;
    $display("reset_x_tb: %t dp_rst_n and reg_rst_n asserted", $realtime);
    dp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;
    #30;

    // Release both resets and start the traffic
    dp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    obs_in = '0;
    traffic = 1'b1;
    $display("reset_x_tb: %t resets released, traffic on both bands", $realtime);
    repeat (6) @(posedge reg_clk);

    // Read the identification and status, change a band's settings
    access(1'b0, 16'h0000, '0, value);
    $display("reset_x_tb: ID reads 0x%h", value);
    if (value[31:8] !== 24'h445044) begin
      $display("reset_x_tb: ID is 0x%h, not 0x445044 in bits [31:8]", value);
      failures++;
    end
    access(1'b0, 16'h0008, '0, value);
    $display("reset_x_tb: STATUS reads 0x%h", value);
    access(1'b1, 16'h0010, 32'h0000_0000, value);
    access(1'b1, 16'h002C, 32'h0000_0002, value);
    access(1'b0, 16'h002C, '0, value);
    $display("reset_x_tb: BAND1_DECAY reads 0x%h", value);
    repeat (200) @(posedge dp_clk);

    // Reset the register port alone during a read
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = 16'h0008;
    @(negedge reg_clk);
    $display("reset_x_tb: %t reg_rst_n alone, during a read", $realtime);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    access(1'b0, 16'h0008, '0, value);
    $display("reset_x_tb: STATUS reads 0x%h", value);

    // Reset the data path alone while a read waits
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = 16'h0000;
    @(negedge dp_clk);
    $display("reset_x_tb: %t dp_rst_n alone, with a read waiting", $realtime);
    dp_rst_n = 1'b0;
    repeat (20) @(negedge dp_clk);
    dp_rst_n = 1'b1;
    access(1'b0, 16'h0000, '0, value);
    $display("reset_x_tb: ID reads 0x%h", value);
    access(1'b0, 16'h0008, '0, value);
    $display("reset_x_tb: STATUS reads 0x%h", value);
    repeat (100) @(posedge dp_clk);

    // Judge the run
    $display("reset_x_tb: %0d samples sent, envelopes 0x%h and 0x%h", samples_sent,
             dut.u_band0.u_envelope.env, dut.u_band1.u_envelope.env);
    if (dut.u_band0.u_envelope.env === '0 && dut.u_band1.u_envelope.env === '0) begin
      $display("reset_x_tb: neither envelope followed a sample");
      failures++;
    end
    if (unknown_count) begin
      $display("reset_x_tb: %0d unknown values after reset", unknown_count);
      failures++;
    end
    if (failures) begin
      $error("reset_x_tb: %0d failures", failures);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $fatal(1, "reset_x_tb: watchdog expired");
  end

endmodule
