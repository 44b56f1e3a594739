// Scan shift testbench

`timescale 1ns/1ps

// Cell under test, the released cell unless the build defines another
`ifndef DPD_TOP
`define DPD_TOP dpd_actuator
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic         scan_clk = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [255:0] obs_out;
  wire  [31:0]  out_band0;
  wire  [31:0]  out_band1;

  // Shift mode, functional clocks stopped
  `DPD_TOP dut (
    .dp_clk    (1'b0),
    .dp_rst_n  (1'b1),
    .in_band0  (32'd0),
    .in_band1  (32'd0),
    .in_frame  (1'b0),
    .out_band0 (out_band0),
    .out_band1 (out_band1),
    .obs_clk   (1'b0),
    .obs_in    (256'd0),
    .obs_out   (obs_out),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b1),
    .csr_req   (1'b0),
    .csr_write (1'b0),
    .csr_addr  (16'd0),
    .csr_wdata (32'd0),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_clk  (scan_clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Start high, so that the first edge is a falling one
  always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

  string chain_domain [CHAINS];
  int    chain_length [CHAINS];
  bit    pattern      [CHAINS][];
  int    first_known  [CHAINS];
  int    mismatches   [CHAINS];
  int    checked      [CHAINS];
  int    shifts;

  // Read the chains that the stitch stage reports
  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    string line;
    int    chain;
    int    count;
    string domain;
    string first_flop;
    string last_flop;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open the chain report %s", path);
    end
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if ($sscanf(line, "%d %s %d %s %s", chain, domain, count, first_flop, last_flop) != 5) begin
        $fatal(1, "scan_shift_tb: %s line %0d is not a chain: %s", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS || seen[chain] || count < 1) begin
        $fatal(1, "scan_shift_tb: %s line %0d gives chain %0d with %0d flops", path, line_number, chain, count);
      end
      seen[chain] = 1'b1;
      chain_domain[chain] = domain;
      chain_length[chain] = count;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "scan_shift_tb: %s has no chain %0d", path, c);
      end
    end
  endtask

  // Fill each chain's pattern from its own shift register
  task automatic make_patterns(input int bits);
    logic [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[bits];
      state = 32'hACE1_2468 ^ (32'(c + 1) * 32'h9E37_79B9);
      for (int t = 0; t < bits; t++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[c][t] = state[0];
      end
    end
  endtask

  // Compare the outputs after each shift
  // Every flop starts unknown, so the first known bit at a scan output
  // tells the chain's length, and the data is inverted once for every flop.
  task automatic check_outputs();
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
        first_known[c] = shifts;
      end
      if (shifts >= chain_length[c]) begin
        expected = pattern[c][shifts - chain_length[c]] ^ chain_length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          if (mismatches[c] < 4) begin
            $display("scan_shift_tb: chain %0d after %0d shifts: scan_out %b, expected %b",
                     c, shifts, scan_out[c], expected);
          end
          mismatches[c]++;
        end
      end
    end
  endtask

  initial begin
    string path;
    int    longest;
    int    total;
    int    failed;
    int    netlist_flops;
    int    chained_flops;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=REPORT given");
    end
    if (!$value$plusargs("scan_flops=%d", netlist_flops)) begin
      $fatal(1, "scan_shift_tb: no +scan_flops=COUNT given");
    end
    read_chains(path);
    longest = 0;
    chained_flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
      chained_flops += chain_length[c];
      first_known[c] = -1;
    end

    // Shift long enough for the first longest + EXTRA_BITS bits to leave every chain
    total = 2 * longest + EXTRA_BITS;
    make_patterns(total);
    $display("scan_shift_tb: %0d chains from %s, longest %0d flops, shifting %0d bits",
             CHAINS, path, longest, total);

    // Shift on the rising edge, change scan_in on the falling edge
    shifts = 0;
    check_outputs();
    for (int t = 0; t < total; t++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      @(posedge scan_clk);
      #(PERIOD_NS / 4);
      shifts++;
      check_outputs();
      if (shifts % 128 == 0) begin
        $display("scan_shift_tb: %0d shifts done", shifts);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] == chain_length[c] && mismatches[c] == 0) begin
        $display("scan_shift_tb: chain %0d on %s, %0d flops, first bit out after %0d shifts, %0d bits checked, PASS",
                 c, chain_domain[c], chain_length[c], first_known[c], checked[c]);
      end else begin
        $display("scan_shift_tb: chain %0d on %s, %0d flops, first bit out after %s shifts, %0d of %0d bits wrong, FAIL",
                 c, chain_domain[c], chain_length[c], first_known[c] < 0 ? "no" : $sformatf("%0d", first_known[c]),
                 mismatches[c], checked[c]);
        failed++;
      end
    end
    $display("scan_shift_tb: %0d flops on the chains, %0d scan flops in the netlist", chained_flops, netlist_flops);
    if (failed || chained_flops != netlist_flops) begin
      $error("scan_shift_tb: %0d of %0d chains failed, %0d of %0d scan flops on the chains",
             failed, CHAINS, chained_flops, netlist_flops);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $fatal(1, "scan_shift_tb: watchdog expired");
  end

endmodule
