// Register port and bank swap testbench

`timescale 1ns/1ps

// Cell under test and its kernel count, the released cell unless the build defines others
`ifndef DPD_TOP
`define DPD_TOP dpd_actuator
`endif
`ifndef DPD_KERNELS
`define DPD_KERNELS 3
`endif

module port_rules_tb;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real OBS_PERIOD_NS = 2.0345;
  localparam int ACK_LIMIT = 40;
  localparam logic [31:0] ID_VALUE = {24'h445044, 8'(`DPD_KERNELS)};

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SWAP = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BAND0_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_BAND0_ALIGN = 16'h0014;
  localparam logic [15:0] ADDR_BAND0_TAU = 16'h0018;
  localparam logic [15:0] ADDR_BAND0_DECAY = 16'h001C;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;

  // Swap stimulus: Q constant, I counting in steps of one 12-bit LSB
  localparam logic [15:0] SWAP_Q = 16'd16000;
  localparam logic [15:0] GAIN_FULL_Q = 16'd16000;
  localparam logic [15:0] GAIN_HALF_Q = 16'd8000;
  localparam logic [15:0] COEFFICIENT_FULL = 16'd16384;
  localparam logic [15:0] COEFFICIENT_HALF = 16'd8192;

  // Ports
  logic         dp_clk = 1'b0;
  logic         dp_rst_n = 1'b0;
  logic [31:0]  in_band0 = '0;
  logic [31:0]  in_band1 = '0;
  logic         in_frame = 1'b0;
  wire  [31:0]  out_band0;
  wire  [31:0]  out_band1;
  logic         obs_clk = 1'b0;
  logic [255:0] obs_in = '0;
  wire  [255:0] obs_out;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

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
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock of each tree, as test_mode selects it
  wire dp_tree = test_mode ? scan_clk : dp_clk;
  wire reg_tree = test_mode ? scan_clk : reg_clk;

  string test_name = "";
  real periods [$];
  real dp_period_ns = 0.8138;
  real dp_delay_ns = 0.0;
  bit functional_clocks = 1'b0;
  bit scan_running = 1'b0;
  int watchdog_us = 1000;
  bit running = 1'b0;

  // Results
  string sub_case = "";
  int case_errors = 0;
  int cases = 0;
  int failed_cases = 0;

  // Register port monitor
  int reg_edges = 0;
  realtime reg_edge_time = 0.0;
  int acks = 0;

  // dp_rst_n pulse
  event pulse_start;
  real pulse_delay_ns = 0.0;
  real pulse_width_ns = 0.0;
  realtime pulse_end_time = 0.0;

  // Traffic on band 0 and its output
  bit traffic = 1'b0;
  bit frame_every = 1'b0;
  int sample_number = 0;
  int frame_first = -1;
  int frame_second = -1;
  bit recording = 1'b0;
  logic [31:0] recorded [$];

  // Second frame of the swap test
  event frame_start;
  real frame_wait_ns = 0.0;

  // Clocks
  initial forever begin
    wait (functional_clocks);
    #(dp_delay_ns);
    while (functional_clocks) begin
      #(dp_period_ns / 2.0) dp_clk = 1'b1;
      #(dp_period_ns / 2.0) dp_clk = 1'b0;
    end
  end

  initial forever begin
    wait (functional_clocks);
    while (functional_clocks) begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  initial forever begin
    wait (functional_clocks);
    while (functional_clocks) begin
      #(OBS_PERIOD_NS / 2.0) obs_clk = 1'b1;
      #(OBS_PERIOD_NS / 2.0) obs_clk = 1'b0;
    end
  end

  initial forever begin
    wait (scan_running);
    while (scan_running) begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  end

  // Count register port edges and acknowledges
  always @(posedge reg_tree) begin
    reg_edges++;
    reg_edge_time = $realtime;
  end

  always @(negedge reg_tree) begin
    if (csr_ack === 1'b1)
      acks++;
  end

  // Pulse dp_rst_n
  initial forever begin
    @(pulse_start);
    #(pulse_delay_ns) dp_rst_n = 1'b0;
    #(pulse_width_ns) dp_rst_n = 1'b1;
    pulse_end_time = $realtime;
  end

  // Drive band 0 samples
  always @(negedge dp_tree) begin
    if (traffic) begin
      sample_number++;
      in_band0 = {SWAP_Q, 16'((sample_number % 1024) * 16)};
      in_frame = frame_every || sample_number == frame_first || sample_number == frame_second;
    end else begin
      in_band0 = '0;
      in_frame = 1'b0;
    end
  end

  always @(negedge dp_tree) begin
    if (recording)
      recorded.push_back(out_band0);
  end

  // Place the second frame on the sample after the latest edge that can perform the write
  initial forever begin
    @(frame_start);
    #(frame_wait_ns);
    repeat (4) @(posedge dp_tree);
    frame_second = sample_number + 1;
  end

  // Results

  function automatic void fail(string text);
    case_errors++;
    $display("port_rules_tb: FAIL %s: %s", sub_case, text);
  endfunction

  function automatic void open_case(string name);
    sub_case = name;
    case_errors = 0;
  endfunction

  function automatic void close_case();
    cases++;
    if (case_errors > 0)
      failed_cases++;
  endfunction

  // Register port

  task automatic idle_port();
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  endtask

  // Raise a request at this falling edge and hold it until csr_ack
  // Returns at the falling edge that sees csr_ack, with the edge count after which it was high.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int ack_edge, output bit acked);
    int waited;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_tree);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_LIMIT);
    acked = csr_ack === 1'b1;
    read_data = csr_rdata;
    ack_edge = reg_edges;
    idle_port();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int ack_edge;
    bit acked;
    access(1'b1, address, data, read_data, ack_edge, acked);
    if (!acked)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for a write of 0x%h to 0x%h", ACK_LIMIT, data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int ack_edge;
    bit acked;
    access(1'b0, address, '0, value, ack_edge, acked);
    if (!acked)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for a read of 0x%h", ACK_LIMIT, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%h, expected 0x%h", name, value, expected));
  endtask

  // Latest edge, counted from edge E, that captures a request raised in the cycle after csr_ack
  function automatic int latest_capture();
    return 3 + int'($floor(3.0 * dp_period_ns / REG_PERIOD_NS));
  endfunction

  // Earliest edge, counted from the capture edge, after which csr_ack is high
  function automatic int earliest_ack();
    return 3 + int'($floor(3.0 * dp_period_ns / REG_PERIOD_NS));
  endfunction

  // Latest edge, counted from the capture edge, after which csr_ack is high
  function automatic int latest_ack();
    return 3 + int'($floor(4.0 * dp_period_ns / REG_PERIOD_NS));
  endfunction

  // Clocks and resets

  // Restart the clocks in functional mode with both resets applied, and release them
  // Returns at a reg_clk falling edge once the port accepts requests.
  task automatic start(input real period_ns, input real delay_ns);
    dp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    idle_port();
    traffic = 1'b0;
    recording = 1'b0;
    frame_every = 1'b0;
    frame_first = -1;
    frame_second = -1;

    // Park every clock low before test_mode changes
    functional_clocks = 1'b0;
    scan_running = 1'b0;
    #(25.0);
    test_mode = 1'b0;
    dp_period_ns = period_ns;
    dp_delay_ns = delay_ns;
    functional_clocks = 1'b1;

    // Hold both resets over several edges of each clock, then release them
    repeat (4) @(negedge reg_clk);
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (12) @(negedge reg_clk);
  endtask

  // Switch every tree to scan_clk while all clocks are low
  task automatic enter_test_mode();
    functional_clocks = 1'b0;
    #(25.0);
    test_mode = 1'b1;
    scan_running = 1'b1;
    repeat (2) @(negedge reg_tree);
  endtask

  // Test 1: a short dp_clk reset just before a request

  task automatic short_reset_case(input real period_ns, input int phase);
    logic [31:0] value;
    logic [31:0] status;
    int ack_edge;
    int first_ack;
    bit acked;

    open_case($sformatf("dp_clk %0.5f ns, pulse phase %0d of 40", period_ns, phase));
    start(period_ns, 0.0);

    // Clear RESET_SEEN after a read, as the recovery procedure does
    read_register(ADDR_STATUS, value);
    @(negedge reg_tree);
    write_register(ADDR_STATUS, 32'h0000_0001);
    repeat (12) @(negedge reg_tree);

    // Pulse dp_rst_n within the reg_clk period that ends one edge before the request's capture
    @(posedge reg_tree);
    first_ack = acks;
    @(negedge reg_tree);
    pulse_delay_ns = 5.0 + 0.25 * real'(phase);
    pulse_width_ns = 0.3;
    -> pulse_start;
    repeat (2) @(negedge reg_tree);

    // Arm band 0, then read STATUS in the cycle after csr_ack
    access(1'b1, ADDR_SWAP, 32'h0000_0001, value, ack_edge, acked);
    if (!acked)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for the SWAP write", ACK_LIMIT));
    @(negedge reg_tree);
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0000_1001)
      fail($sformatf("STATUS reads 0x%h after one SWAP write, expected 0x00001001", status));

    // Count every csr_ack of the two requests
    repeat (20) @(posedge reg_tree);
    if (acks - first_ack != 2)
      fail($sformatf("%0d csr_ack for 2 requests", acks - first_ack));
    close_case();
  endtask

  task automatic back_to_back_case(input real period_ns, input real offset_ns);
    logic [15:0] addresses [5];
    logic [31:0] expected [5];
    string names [5];
    logic [31:0] value;
    int ack_edge;
    int first_ack;
    bit acked;

    addresses = '{ADDR_BAND0_ALIGN, ADDR_BAND0_TAU, ADDR_ID, ADDR_BAND0_DECAY, ADDR_STATUS};
    expected = '{32'h0, 32'h0, ID_VALUE, 32'h4, 32'h0000_0001};
    names = '{"BAND0_ALIGN", "BAND0_TAU", "ID", "BAND0_DECAY", "STATUS"};
    open_case($sformatf("dp_clk %0.5f ns, back to back reads, pulse %0.1f ns after the first csr_ack", period_ns,
                        offset_ns));
    start(period_ns, 0.0);
    read_register(ADDR_STATUS, value);
    @(negedge reg_tree);
    write_register(ADDR_STATUS, 32'h0000_0001);
    repeat (12) @(negedge reg_tree);

    // Read five registers back to back, with a 346 ps pulse after the first csr_ack
    @(posedge reg_tree);
    first_ack = acks;
    @(negedge reg_tree);
    for (int index = 0; index < 5; index++) begin
      access(1'b0, addresses[index], '0, value, ack_edge, acked);
      if (index == 0) begin
        pulse_delay_ns = offset_ns - ($realtime - reg_edge_time);
        pulse_width_ns = 0.346;
        -> pulse_start;
      end
      if (!acked)
        fail($sformatf("no csr_ack in %0d reg_clk cycles for the read of %s", ACK_LIMIT, names[index]));
      else if (value !== expected[index])
        fail($sformatf("read of %s returns 0x%h, expected 0x%h", names[index], value, expected[index]));
      @(negedge reg_tree);
    end

    // Count every csr_ack of the five reads
    repeat (20) @(posedge reg_tree);
    if (acks - first_ack != 5)
      fail($sformatf("%0d csr_ack for 5 reads", acks - first_ack));
    close_case();
  endtask

  task automatic run_reset_short();
    int failed_before;
    real short_periods [$];
    real pulse_offsets [$];

    short_periods = '{0.8138, 0.67817, 2.0, 5.0};
    if (periods.size() == 1)
      short_periods = periods;
    foreach (short_periods[index]) begin
      failed_before = failed_cases;
      for (int phase = 0; phase < 40; phase++)
        short_reset_case(short_periods[index], phase);
      $display("port_rules_tb: reset_short at dp_clk %0.5f ns: %0d of 40 pulse phases failed",
               short_periods[index], failed_cases - failed_before);
    end

    short_periods = '{4.108, 5.0, 7.8};
    if (periods.size() == 1)
      short_periods = periods;
    pulse_offsets = '{18.0, 20.0, 22.0, 24.0, 26.0, 28.0, 30.0};
    foreach (short_periods[index]) begin
      failed_before = failed_cases;
      foreach (pulse_offsets[offset])
        back_to_back_case(short_periods[index], pulse_offsets[offset]);
      $display("port_rules_tb: reset_short back to back at dp_clk %0.5f ns: %0d of %0d pulse offsets failed",
               short_periods[index], failed_cases - failed_before, pulse_offsets.size());
    end
  endtask

  // Test 2: a request lowered before any edge captured it

  task automatic lowered_after_ack_case(input real period_ns, input int phase);
    logic [31:0] value;
    int ack_edge;
    int ack_limit_edge;
    int first_ack;
    int waited;
    bit acked;

    open_case($sformatf("dp_clk %0.5f ns, phase %0d of 4, write lowered after one edge", period_ns, phase));
    start(period_ns, period_ns * real'(phase) / 4.0);

    // Read ID
    access(1'b0, ADDR_ID, '0, value, ack_edge, acked);
    if (!acked || value !== ID_VALUE)
      fail($sformatf("ID read gives csr_ack %0d and 0x%h, expected 0x%h", acked, value, ID_VALUE));
    ack_limit_edge = ack_edge + latest_capture() + latest_ack();
    @(posedge reg_tree);
    first_ack = acks;

    // Raise the DECAY write in the cycle after csr_ack and lower csr_req after one sampling edge
    @(negedge reg_tree);
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = ADDR_BAND0_DECAY;
    csr_wdata = 32'h0000_0005;
    @(negedge reg_tree);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_tree);
      waited++;
    end
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for the lowered DECAY write", ACK_LIMIT));
    else if (reg_edges > ack_limit_edge)
      fail($sformatf("csr_ack for the lowered DECAY write after edge E + %0d, bound E + %0d",
                     reg_edges - ack_edge, ack_limit_edge - ack_edge));
    idle_port();

    // Count the write's acknowledges, then read DECAY back
    repeat (20) @(posedge reg_tree);
    if (acks - first_ack > 1)
      fail($sformatf("%0d csr_ack for one lowered write", acks - first_ack));
    @(negedge reg_tree);
    expect_register(ADDR_BAND0_DECAY, 32'h0000_0005, "BAND0_DECAY");
    close_case();
  endtask

  task automatic lowered_in_reset_case(input real period_ns, input real into_ns);
    int first_ack;
    int waited;
    realtime raised;

    open_case($sformatf("dp_clk %0.5f ns, write raised %0.1f ns into a 39.5 ns dp_rst_n pulse", period_ns, into_ns));
    start(period_ns, 0.0);

    // Start the pulse so that the raise four falling edges on comes the given time into it
    @(posedge reg_tree);
    first_ack = acks;
    @(negedge reg_tree);
    pulse_delay_ns = 4.0 * REG_PERIOD_NS - into_ns;
    pulse_width_ns = 39.5;
    -> pulse_start;
    repeat (4) @(negedge reg_tree);

    // Hold the DECAY write for one reg_clk cycle
    raised = $realtime;
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = ADDR_BAND0_DECAY;
    csr_wdata = 32'h0000_0005;
    @(negedge reg_tree);
    csr_req = 1'b0;
    waited = 1;
    while (csr_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_tree);
      waited++;
    end
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for a DECAY write raised in reset", ACK_LIMIT));
    else if (reg_edge_time < pulse_end_time || pulse_end_time < raised)
      fail("csr_ack for the DECAY write before dp_rst_n rose");
    idle_port();

    repeat (20) @(posedge reg_tree);
    if (acks - first_ack > 1)
      fail($sformatf("%0d csr_ack for one lowered write", acks - first_ack));
    @(negedge reg_tree);
    expect_register(ADDR_BAND0_DECAY, 32'h0000_0005, "BAND0_DECAY");
    close_case();
  endtask

  task automatic run_lowered_early();
    int failed_before;
    real lowered_periods [$];

    lowered_periods = '{0.8138, 0.67817, 2.0, 5.0, 9.998};
    if (periods.size() == 1)
      lowered_periods = periods;
    foreach (lowered_periods[index]) begin
      failed_before = failed_cases;
      for (int phase = 0; phase < 4; phase++)
        lowered_after_ack_case(lowered_periods[index], phase);
      $display("port_rules_tb: lowered_early after csr_ack at dp_clk %0.5f ns: %0d of 4 phases failed",
               lowered_periods[index], failed_cases - failed_before);
    end

    lowered_periods = '{0.8138, 0.67817};
    if (periods.size() == 1)
      lowered_periods = periods;
    foreach (lowered_periods[index]) begin
      failed_before = failed_cases;
      for (int step = 0; step < 9; step++)
        lowered_in_reset_case(lowered_periods[index], 10.0 + 2.5 * real'(step));
      $display("port_rules_tb: lowered_early in reset at dp_clk %0.5f ns: %0d of 9 phases failed",
               lowered_periods[index], failed_cases - failed_before);
    end
  endtask

  // Test 3: reg_rst_n cuts a write that the dp_clk side has not yet performed

  task automatic register_reset_case(input real period_ns, input int phase);
    logic [31:0] value;
    int ack_edge;
    int first_ack;
    int raise_edge;
    bit acked;

    open_case($sformatf("dp_clk %0.5f ns, phase %0d of 36", period_ns, phase));
    start(period_ns, period_ns * real'(phase) / 36.0);

    // Read DECAY first, so that a stale read word differs from ID
    expect_register(ADDR_BAND0_DECAY, 32'h0000_0004, "BAND0_DECAY");
    repeat (12) @(negedge reg_tree);

    // Raise the TAU write so that the next edge captures it
    @(posedge reg_tree);
    first_ack = acks;
    @(negedge reg_tree);
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = ADDR_BAND0_TAU;
    csr_wdata = 32'h0000_0003;

    // Pulse reg_rst_n for 5.9 ns, 0.4 ns after the capture edge
    @(posedge reg_tree);
    #(0.4);
    reg_rst_n = 1'b0;
    @(negedge reg_tree);
    idle_port();
    #(1.3);
    reg_rst_n = 1'b1;

    // Raise a read of ID so that the fifth edge after the release samples it first
    repeat (4) @(negedge reg_tree);
    raise_edge = reg_edges;
    if (acks != first_ack)
      fail($sformatf("%0d csr_ack for the write that reg_rst_n cut", acks - first_ack));
    access(1'b0, ADDR_ID, '0, value, ack_edge, acked);
    if (!acked)
      fail($sformatf("no csr_ack in %0d reg_clk cycles for the ID read", ACK_LIMIT));
    else if (value !== ID_VALUE || ack_edge - raise_edge - 1 < earliest_ack())
      fail($sformatf("ID read answered after edge %0d with 0x%h, expected after edge %0d or later with 0x%h",
                     ack_edge - raise_edge - 1, value, earliest_ack(), ID_VALUE));

    // Count every csr_ack after the cut write
    repeat (20) @(posedge reg_tree);
    if (acks - first_ack != 1)
      fail($sformatf("%0d csr_ack after the cut write and one read", acks - first_ack));
    close_case();
  endtask

  task automatic run_reg_reset_cut();
    int failed_before;
    real cut_periods [$];

    cut_periods = '{9.0, 9.998};
    if (periods.size() == 1)
      cut_periods = periods;
    foreach (cut_periods[index]) begin
      failed_before = failed_cases;
      for (int phase = 0; phase < 36; phase++)
        register_reset_case(cut_periods[index], phase);
      $display("port_rules_tb: reg_reset_cut at dp_clk %0.5f ns: %0d of 36 phases failed", cut_periods[index],
               failed_cases - failed_before);
    end
  endtask

  // Test 4: a swap mark read again after ALIGN is raised

  // Write every entry of band 0 kernel 0's shadow bank with a real gain and no slope
  task automatic load_bank(input logic [15:0] coefficient);
    for (int entry = 0; entry < 64; entry++) begin
      for (int half = 0; half < 2; half++) begin
        @(negedge reg_tree);
        write_register(ADDR_TABLE + 16'(8 * entry + 4 * half), half == 0 ? {16'd0, coefficient} : 32'd0);
      end
    end
  endtask

  // Gain of an output sample, 2 for 1.0 and 1 for 0.5, and its sample index, or 0 if it fits neither
  function automatic int output_gain(input logic [31:0] sample, output int index);
    index = -1;
    if ($isunknown(sample))
      return 0;
    if (sample[31:16] == GAIN_FULL_Q && sample[3:0] == 4'd0) begin
      index = int'(sample[15:4]);
      return 2;
    end
    if (sample[31:16] == GAIN_HALF_Q && sample[2:0] == 3'd0) begin
      index = int'(sample[15:3]);
      return 1;
    end
    return 0;
  endfunction

  // Name a sample by its distance from mark m
  function automatic string sample_name(input int distance);
    if (distance == 0)
      return "m";
    return distance > 0 ? $sformatf("m + %0d", distance) : $sformatf("m - %0d", -distance);
  endfunction

  // Distance of a sample index from a mark, over the 1024-sample wrap
  function automatic int relative(input int index, input int mark);
    int distance;
    distance = (index - mark % 1024 + 1024) % 1024;
    return distance >= 512 ? distance - 1024 : distance;
  endfunction

  // Check the recorded outputs: gain 1.0, 0.5 from the first mark on, 1.0 again from the second mark on
  // Positions are named from the sample of the first flip, m, which test mode places only within bounds.
  task automatic check_swaps(input int first_low, input int first_high, input int second_low,
                             input int second_high);
    int gain;
    int index;
    int mark;
    int expected_gain;
    int flips;
    int previous;
    int repeats;
    int unfit;

    mark = first_low;
    expected_gain = 2;
    flips = 0;
    previous = -1;
    repeats = 0;
    unfit = 0;
    foreach (recorded[position]) begin
      gain = output_gain(recorded[position], index);
      if (gain == 0) begin
        if (unfit < 4)
          fail($sformatf("output 0x%h at position %0d fits neither gain", recorded[position], position));
        unfit++;
        continue;
      end
      if (previous >= 0 && relative(index, previous) < 0)
        repeats++;
      previous = index;
      if (gain == expected_gain)
        continue;

      // Take each flip at a marked sample, the first one and then the second one
      flips++;
      if (flips == 1 && expected_gain == 2) begin
        if (relative(index, first_low) < 0 || relative(index, first_high) > 0)
          fail($sformatf("first flip to gain 0.5 at the output of sample %0d, expected at %0d to %0d", index,
                         first_low % 1024, first_high % 1024));
        else
          mark = index;
        expected_gain = 1;
      end else if (flips == 2 && expected_gain == 1) begin
        if (relative(index, second_low) < 0 || relative(index, second_high) > 0)
          fail($sformatf("flip back to gain 1.0 at the output of sample %s, expected at %s%s",
                         sample_name(relative(index, mark)), sample_name(relative(second_low, mark)),
                         second_high == second_low ? "" : $sformatf(" to %s", sample_name(relative(second_high, mark)))));
        expected_gain = 2;
      end else begin
        fail($sformatf("flip number %0d to gain %s at the output of sample %s", flips,
                       gain == 2 ? "1.0" : "0.5", sample_name(relative(index, mark))));
        expected_gain = gain;
      end
    end
    if (flips < 2)
      fail($sformatf("%0d flips seen, expected one at each mark", flips));
    if (repeats == 0)
      fail("no sample was read again, so the ALIGN write did not take effect");
  endtask

  task automatic swap_round(input real period_ns, input int round, input bit scan);
    logic [31:0] value;
    int ack_edge;
    int gain;
    int index;
    int first_low;
    int first_high;
    int second_low;
    int second_high;
    int raised;
    bit acked;
    bit loaded;
    realtime align_ack_time;
    string mode_name;

    mode_name = scan ? "test mode" : "functional";
    open_case($sformatf("dp_clk %0.5f ns, %s round %0d", period_ns, mode_name, round));
    start(period_ns, period_ns * real'(round) / 3.0);
    traffic = 1'b1;

    // Swap a bank of gain 1.0 in, then load gain 0.5 into the shadow bank
    load_bank(COEFFICIENT_FULL);
    @(negedge reg_tree);
    write_register(ADDR_SWAP, 32'h0000_0001);
    frame_first = sample_number + 3;
    loaded = 1'b0;
    for (int poll = 0; poll < 8 && !loaded; poll++) begin
      repeat (8) @(negedge reg_tree);
      read_register(ADDR_STATUS, value);
      loaded = value[4] && !value[12];
    end
    frame_first = -1;
    if (!loaded)
      fail($sformatf("the first swap did not complete, STATUS 0x%h", value));
    load_bank(COEFFICIENT_HALF);
    @(negedge reg_tree);
    write_register(ADDR_BAND0_CTRL, 32'h0000_0010);
    repeat (64) @(negedge dp_tree);
    gain = output_gain(out_band0, index);
    if (gain != 2)
      fail($sformatf("output 0x%h before the round, expected gain 1.0", out_band0));
    if (scan) begin
      enter_test_mode();
      frame_every = 1'b1;
    end
    recorded.delete();
    recording = 1'b1;

    // Arm band 0 and mark sample m, three samples after csr_ack in functional mode
    @(negedge reg_tree);
    raised = sample_number;
    write_register(ADDR_SWAP, 32'h0000_0001);
    if (scan) begin
      first_low = raised + 1;
      first_high = sample_number + 1;
    end else begin
      first_low = sample_number + 3;
      first_high = first_low;
      frame_first = first_low;
    end

    // Write ALIGN 31 about 14 dp_clk edges after m, once the swap has completed
    // In functional mode the request is captured between the edges that take samples m + 10 and
    // m + 11 and performed four dp_clk edges later. In test mode it is raised seven cycles after
    // csr_ack, past the port's next capture edge E + 6, which leaves two edges of margin on the mark.
    if (scan) begin
      repeat (7) @(negedge reg_tree);
    end else begin
      wait (sample_number >= first_low + 9);
      @(posedge dp_tree);
      if (dp_period_ns > REG_PERIOD_NS / 2.0)
        #(dp_period_ns - REG_PERIOD_NS / 2.0 + 0.002);
      @(negedge reg_tree);
    end
    write_register(ADDR_BAND0_ALIGN, 32'd31);
    align_ack_time = reg_edge_time;

    // Arm band 0 again in the cycle after csr_ack
    @(negedge reg_tree);
    raised = sample_number;
    if (!scan) begin
      frame_wait_ns = align_ack_time + real'(latest_capture()) * REG_PERIOD_NS - $realtime + 0.002;
      -> frame_start;
    end
    write_register(ADDR_SWAP, 32'h0000_0001);
    if (scan) begin
      second_low = raised + 1;
      second_high = sample_number + 1;
    end else begin
      wait (frame_second >= 0);
      second_low = frame_second;
      second_high = frame_second;
    end
    $display("port_rules_tb: %s: first mark on sample %0d to %0d, second on %0d to %0d", sub_case,
             first_low % 1024, first_high % 1024, second_low % 1024, second_high % 1024);

    // Record until the second mark and 20 more samples have passed the output
    wait (sample_number >= second_high + 31 + 19 + 20);
    recording = 1'b0;
    frame_first = -1;
    frame_second = -1;
    check_swaps(first_low, first_high, second_low, second_high);

    // Expect three completed swaps, bank 1 active and no WRITE_ERROR
    @(negedge reg_tree);
    expect_register(ADDR_STATUS, 32'h0000_0111, "STATUS after the round");
    close_case();
  endtask

  task automatic run_swap_reread();
    int failed_before;
    real swap_periods [$];
    string modes [2];

    modes = '{"functional", "in test mode"};
    swap_periods = '{9.998};
    if (periods.size() == 1)
      swap_periods = periods;
    foreach (swap_periods[index]) begin
      foreach (modes[mode]) begin
        failed_before = failed_cases;
        for (int round = 0; round < 3; round++)
          swap_round(swap_periods[index], round, mode == 1);
        $display("port_rules_tb: swap_reread %s at dp_clk %0.5f ns: %0d of 3 rounds failed", modes[mode],
                 swap_periods[index], failed_cases - failed_before);
      end
    end
  endtask

  // Test 5: dp_rst_n in test mode

  task automatic test_mode_read(input string name, input int reset_after);
    logic [31:0] value;
    int raise_edge;
    int waited;

    open_case(name);
    @(negedge reg_tree);
    raise_edge = reg_edges;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = ADDR_STATUS;
    waited = 0;
    do begin
      @(negedge reg_tree);
      waited++;
      if (waited == reset_after)
        dp_rst_n = 1'b0;
    end while (csr_ack !== 1'b1 && waited < ACK_LIMIT);
    value = csr_rdata;
    idle_port();

    // Count from the capture edge, the first edge that samples the request
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack in %0d scan_clk cycles for the STATUS read", ACK_LIMIT));
    else if (reg_edges - raise_edge - 1 > 7)
      fail($sformatf("csr_ack after edge %0d, expected by edge 7", reg_edges - raise_edge - 1));
    else if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%h, expected 0x00000000 since dp_rst_n has no effect", value));
    close_case();
  endtask

  task automatic run_test_mode_reset();
    real mode_periods [$];
    logic [31:0] value;

    mode_periods = '{0.8138};
    if (periods.size() == 1)
      mode_periods = periods;
    foreach (mode_periods[index]) begin
      open_case($sformatf("dp_clk %0.5f ns, functional start", mode_periods[index]));
      start(mode_periods[index], 0.0);
      read_register(ADDR_STATUS, value);
      @(negedge reg_tree);
      write_register(ADDR_STATUS, 32'h0000_0001);
      @(negedge reg_tree);
      expect_register(ADDR_STATUS, 32'h0, "STATUS after RESET_SEEN is cleared");
      close_case();

      // Read STATUS with dp_rst_n low from before the request, then falling during it
      enter_test_mode();
      $display("port_rules_tb: test mode on, scan_clk drives every tree");
      @(negedge reg_tree);
      dp_rst_n = 1'b0;
      repeat (2) @(negedge reg_tree);
      test_mode_read("test mode, STATUS read with dp_rst_n low", 0);
      @(negedge reg_tree);
      dp_rst_n = 1'b1;
      repeat (12) @(negedge reg_tree);
      test_mode_read("test mode, dp_rst_n falls between the STATUS read's capture and csr_ack", 2);

      // Write and read back DECAY with dp_rst_n still low
      open_case("test mode, DECAY write and read with dp_rst_n low");
      repeat (12) @(negedge reg_tree);
      write_register(ADDR_BAND0_DECAY, 32'h0000_0005);
      @(negedge reg_tree);
      expect_register(ADDR_BAND0_DECAY, 32'h0000_0005, "BAND0_DECAY");
      close_case();
      $display("port_rules_tb: test_mode_reset at dp_clk %0.5f ns: %0d of %0d sub-cases failed",
               mode_periods[index], failed_cases, cases);
    end
  endtask

  // Watchdog
  initial begin
    wait (running);
    #(real'(watchdog_us) * 1000.0);
    $display("port_rules_tb: watchdog, %s did not end within %0d us, in %s", test_name, watchdog_us, sub_case);
    $display("PORT FAIL");
    $finish;
  end

  // Run
  initial begin
    real period;
    string name;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", name))
      name = "reset_short";
    if ($value$plusargs("period_ns=%f", period))
      periods.push_back(period);
    case (name)
      "reset_short": watchdog_us = 500;
      "lowered_early": watchdog_us = 150;
      "reg_reset_cut": watchdog_us = 200;
      "swap_reread": watchdog_us = 600;
      "test_mode_reset": watchdog_us = 20;
      default: begin
        $display("port_rules_tb: no test named %s", name);
        $display("PORT FAIL");
        $finish;
      end
    endcase
    $display("port_rules_tb: test %s, ID expected as 0x%h", name, ID_VALUE);
    test_name = name;
    running = 1'b1;

    case (name)
      "reset_short": run_reset_short();
      "lowered_early": run_lowered_early();
      "reg_reset_cut": run_reg_reset_cut();
      "swap_reread": run_swap_reread();
      default: run_test_mode_reset();
    endcase

    if (failed_cases == 0) begin
      $display("port_rules_tb: %s passed, %0d sub-cases", test_name, cases);
      $display("PORT PASS");
    end else begin
      $display("port_rules_tb: %s failed in %0d of %0d sub-cases", test_name, failed_cases, cases);
      $display("PORT FAIL");
    end
    $finish;
  end

endmodule
