// DPD actuator testbench

// Cell under test and its kernel count, the released cell unless the build defines others
`ifndef DPD_TOP
`define DPD_TOP dpd_actuator
`endif
`ifndef DPD_KERNELS
`define DPD_KERNELS 3
`endif

module dpd_actuator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_LINES = 16384;
  localparam int EXP_LINES = 16384;
  localparam int ALT_LINES = 8192;
  localparam int SPREAD_LINES = 16384;
  localparam int SPREAD_EDGES = 512;
  localparam int OP_LINES = 2048;
  localparam int REF_LINES = 4096;
  localparam int TONE_LINES = 4096;
  localparam int TONES = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int ACCESS_LIMIT = 64;
  localparam logic [19:0] NO_DEADLINE = 20'hFFFFF;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_ABORT_WRITE = 4'd3;
  localparam logic [3:0] OP_ABORT_READ = 4'd4;
  localparam logic [3:0] OP_REG_RESET = 4'd5;
  localparam logic [3:0] OP_CALIBRATE = 4'd6;
  localparam logic [3:0] OP_ADAPTIVE = 4'd7;
  localparam logic [3:0] OP_EDGE_WRITE = 4'd8;
  localparam logic [3:0] OP_LOWERED_WRITE = 4'd9;
  localparam real REG_HALF_NS = 5.0;
  localparam int LATENCY = 19;
  localparam logic [31:0] ID_VALUE = {24'h445044, 8'(`DPD_KERNELS)};
  localparam int TEST_ALIGN = 6;

  // Swap rounds in test mode
  localparam logic [15:0] ADDR_SWAP = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BAND_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_BAND_ALIGN = 16'h0014;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ROUND_Q = 16'd16000;
  localparam logic [15:0] COEFFICIENT_FULL = 16'd16384;
  localparam logic [15:0] COEFFICIENT_HALF = 16'd8192;
  localparam int ROUND_ENTRY = 25;
  localparam int REREAD_ALIGN = 31;
  localparam int ALIGN_WAIT = 12;
  localparam int SECOND_MARK = 38;
  localparam logic [31:0] ROUND_STATUS = 32'h0000_0331;

  // Ports
  logic dp_clk = 1'b0;
  logic dp_rst_n = 1'b0;
  logic [31:0] in_band0 = '0;
  logic [31:0] in_band1 = '0;
  logic in_frame = 1'b0;
  wire [31:0] out_band0;
  wire [31:0] out_band1;
  logic obs_clk = 1'b0;
  logic [255:0] obs_in = '0;
  wire [255:0] obs_out;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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
  wire obs_tree = test_mode ? scan_clk : obs_clk;
  wire reg_tree = test_mode ? scan_clk : reg_clk;

  // Case files
  logic [79:0] stim_mem [0:STIM_LINES-1];
  logic [83:0] exp_mem [0:EXP_LINES-1];
  logic [31:0] alt_mem [0:ALT_LINES-1];
  logic [63:0] spread_mem [0:SPREAD_LINES-1];
  logic [51:0] pre_mem [0:OP_LINES-1];
  logic [123:0] ops_mem [0:OP_LINES-1];
  logic [47:0] ref_mem [0:REF_LINES-1];
  logic [79:0] tone_mem [0:TONE_LINES-1];
  logic [15:0] sine_mem [0:1023];
  logic [31:0] run_mem [0:15];

  string test_name = "";
  real dp_period_ns = 0.8138;
  real case_period_ns = 0.8138;
  real reg_offset_ns = 0.0;
  int cycles = 0;
  int op_count = 0;
  int pre_count = 0;
  int watchdog_us = 100;
  bit figures = 1'b0;
  int figure_start [2] = '{0, 0};
  int figure_length = 0;
  int alt_next [2] = '{0, 0};
  int compared = 0;
  int change_overs = 0;
  int change_edge [2] = '{-1, -1};
  int calibration_edge = -1;
  int calibration_band = 0;
  int test_samples = 0;

  // Progress seen by both threads
  int last_edge = -1;
  int errors = 0;
  int reported = 0;
  int accesses = 0;
  bit idle_check = 1'b0;
  bit port_check = 1'b0;
  bit immediate = 1'b0;
  bit ack_owed = 1'b0;
  logic req_at_edge = 1'b0;
  logic write_at_edge = 1'b0;

  // Phases of the run. Separate processes stand in for fork and join, which Verilator
  // cannot compile once it splits large functions.
  real dp_half = 0.4069;
  bit clocks_on = 1'b0;
  bit functional_clocks = 1'b1;
  bit timeline_on = 1'b0;
  bit timeline_done = 1'b0;

  // Figures of the workload
  int first_input = -1;
  int first_output = -1;
  int matched [2] = '{0, 0};
  real error_power = 0.0;
  real signal_power = 0.0;

  function automatic void report(string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("[bench] error: %s", message);
      reported++;
    end else if (reported == REPORT_LIMIT) begin
      $display("[bench] further errors are counted only");
      reported++;
    end
  endfunction

  function automatic real part(logic [11:0] value);
    return real'($signed(value)) / 16.0;
  endfunction

  function automatic logic [15:0] clamp16(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Traffic sample: a sum of tones from the sine table, as the generator computes it
  function automatic logic [31:0] tone_sample(logic [31:0] field, int offset);
    int set;
    int index;
    int total_i;
    int total_q;
    set = int'(field[7:0]);
    index = int'(field[31:8]) + offset;
    total_i = 0;
    total_q = 0;
    for (int tone = 0; tone < TONES; tone++) begin
      logic [79:0] entry;
      logic [31:0] angle;
      logic [9:0] point;
      int amplitude;
      entry = tone_mem[set * TONES + tone];
      amplitude = int'(entry[79:64]);
      angle = entry[63:32] + entry[31:0] * 32'(index);
      point = angle[31:22];
      total_i += (amplitude * int'($signed(sine_mem[10'(point + 10'd256)]))) >>> 15;
      total_q += (amplitude * int'($signed(sine_mem[point]))) >>> 15;
    end
    return {clamp16(total_q), clamp16(total_i)};
  endfunction

  // Register port

  task automatic idle_port();
    csr_req = 1'b0;
    csr_write = 1'(($urandom >> 3) & 1);
    csr_addr = 16'($urandom);
    csr_wdata = $urandom;
  endtask

  task automatic raise(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = write ? wdata : $urandom;
  endtask

  // One access, from the reg_clk negedge it is called at to the one that sees csr_ack
  task automatic csr_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    waited = 0;
    rdata = '0;
    raise(write, addr, wdata);
    do begin
      @(negedge reg_tree);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (csr_ack !== 1'b1)
      report($sformatf("no csr_ack %0d reg_clk cycles after a request to %h", waited, addr));
    rdata = csr_rdata;
    idle_port();
    accesses++;
  endtask

  // Reset the pin side; return at the negedge before the first edge that accepts a request
  task automatic port_reset(input int length);
    reg_rst_n = 1'b0;
    idle_port();
    repeat (length) @(negedge reg_tree);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_tree);
    immediate = 1'b1;
  endtask

  // A write whose request is lowered before csr_ack, which the port must still acknowledge
  task automatic lowered_access(input logic [15:0] addr, input logic [31:0] wdata, input int held_cycles);
    int waited;
    raise(1'b1, addr, wdata);
    repeat (held_cycles) begin
      @(negedge reg_tree);
      if (csr_ack === 1'b1)
        report($sformatf("write to %h acknowledged before its request was lowered", addr));
    end
    idle_port();
    ack_owed = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_tree);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      report($sformatf("no csr_ack %0d reg_clk cycles after the request to %h was lowered", waited, addr));
      ack_owed = 1'b0;
    end else begin
      $display("[bench] write to %h acknowledged %0d reg_clk cycles after its request was lowered", addr,
               waited);
    end
    accesses++;
  endtask

  task automatic interrupted_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                    input int wait_cycles, input int length);
    raise(write, addr, wdata);
    repeat (wait_cycles) begin
      @(negedge reg_tree);
      if (csr_ack === 1'b1)
        report($sformatf("access to %h finished before the port reset could interrupt it", addr));
    end
    port_reset(length);
  endtask

  task automatic run_op(input logic [123:0] op, input bit timed);
    logic [3:0] kind;
    int start;
    int deadline;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    kind = op[123:120];
    start = int'(op[119:100]);
    deadline = int'(op[99:80]);
    addr = op[79:64];
    data = op[63:32];
    mask = op[31:0];

    // Time an adaptive write by the measured delay from request to change-over
    if (kind == OP_ADAPTIVE) begin
      if (calibration_edge < 0 || change_edge[calibration_band] < 0)
        report("adaptive write without a measured change-over");
      else
        start -= change_edge[calibration_band] - LATENCY - calibration_edge;
      $display("[bench] adaptive write to %h from edge %0d, calibration request %0d, change-over %0d",
               addr, start, calibration_edge, change_edge[calibration_band]);
    end

    // Leave one idle cycle after the last access, then wait for the start edge
    if (!immediate) begin
      @(negedge reg_tree);
      while (timed && kind != OP_EDGE_WRITE && last_edge < start)
        @(negedge reg_tree);
    end
    immediate = 1'b0;

    // Raise an edge write on the dp_clk falling edge before edge start, or on the next one where
    // that edge meets a reg_clk edge. A dp_rst_n fall two edges later then finds it waiting.
    if (kind == OP_EDGE_WRITE) begin
      real phase;
      wait (last_edge >= start - 1);
      phase = ($realtime - reg_offset_ns) / REG_HALF_NS;
      if (phase - $floor(phase) < 0.01 || phase - $floor(phase) > 0.99)
        wait (last_edge >= start);
      $display("[bench] write to %h raised before edge %0d, dp_rst_n %b", addr, last_edge + 1, dp_rst_n);
      if (dp_rst_n !== 1'b1)
        report($sformatf("write to %h raised after dp_rst_n fell", addr));
    end

    case (kind)
      OP_WRITE, OP_ADAPTIVE, OP_EDGE_WRITE: csr_access(1'b1, addr, data, rdata);
      OP_CALIBRATE: begin
        calibration_edge = last_edge;
        calibration_band = int'(addr[5:4]) - 1;
        csr_access(1'b1, addr, data, rdata);
      end
      OP_READ: begin
        csr_access(1'b0, addr, '0, rdata);
        if (((rdata ^ data) & mask) != 0)
          report($sformatf("read of %h gives %h, expected %h under mask %h, %s", addr, rdata, data, mask,
                           timed ? $sformatf("ended at edge %0d", last_edge) : "in the preload"));
      end
      OP_ABORT_WRITE: interrupted_access(1'b1, addr, data, int'(mask[7:0]), int'(mask[15:8]));
      OP_ABORT_READ: interrupted_access(1'b0, addr, '0, int'(mask[7:0]), int'(mask[15:8]));
      OP_REG_RESET: port_reset(int'(mask[15:8]));
      OP_LOWERED_WRITE: lowered_access(addr, data, int'(mask[7:0]));
      default: report($sformatf("unknown access kind %0d in the case file", kind));
    endcase
    if (timed && op[99:80] != NO_DEADLINE && last_edge > deadline)
      report($sformatf("access to %h ended at edge %0d, after its deadline %0d", addr, last_edge, deadline));
  endtask

  task automatic run_ops(input int count, input bit timed);
    for (int index = 0; index < count; index++)
      if (timed)
        run_op(ops_mem[index], 1'b1);
      else
        run_op({pre_mem[index][51:48], 20'd0, NO_DEADLINE, pre_mem[index][47:0], 32'hFFFFFFFF}, 1'b0);
  endtask

  // Port monitors
  always @(posedge reg_tree) begin
    req_at_edge <= csr_req;
    write_at_edge <= csr_write;
  end

  always @(negedge reg_tree) begin
    if (port_check) begin
      // Accept the one acknowledge that a lowered request is owed
      if (csr_ack === 1'b1 && req_at_edge !== 1'b1) begin
        if (ack_owed)
          ack_owed = 1'b0;
        else
          report("csr_ack without a request");
      end
      if (csr_ack !== 1'b1 && csr_ack !== 1'b0)
        report("csr_ack unknown");
      if ((csr_ack !== 1'b1 || write_at_edge === 1'b1) && csr_rdata !== '0)
        report($sformatf("csr_rdata %h outside a read acknowledge", csr_rdata));
    end
  end

  // Capture bus: each word leaves two obs_clk edges after it was sampled
  logic [255:0] obs_sent [2];
  int obs_edges = 0;
  int obs_checked = 0;

  always @(negedge obs_tree) begin
    logic [255:0] word;
    if (obs_edges >= 2) begin
      if (obs_out !== obs_sent[1])
        report($sformatf("obs_out %h differs from obs_in two edges earlier", obs_out[31:0]));
      obs_checked++;
    end
    for (int index = 0; index < 8; index++)
      word[32*index +: 32] = $urandom;
    obs_in = word;
    obs_sent[1] = obs_sent[0];
    obs_sent[0] = word;
    obs_edges++;
  end

  // Outputs before the timeline: zero once the reset has acted
  always @(negedge dp_tree) begin
    if (idle_check && (out_band0 !== '0 || out_band1 !== '0))
      report($sformatf("output %h %h before any sample", out_band1, out_band0));
  end

  // Data path timeline
  bit changed [2] = '{1'b0, 1'b0};

  // Spread change-over: each edge of the window may be the change-over, each with its own stream
  bit spread_open = 1'b0;
  int spread_next = 0;
  int spread_base = 0;
  int spread_first = 0;
  int spread_edges = 0;
  int spread_length = 0;
  int spread_left = 0;
  bit spread_fits [SPREAD_EDGES];

  task automatic open_spread(input int cycle);
    logic [63:0] header;
    header = spread_mem[spread_next];
    spread_open = 1'b1;
    spread_first = int'(header[63:32]);
    spread_edges = int'(header[31:16]);
    spread_length = int'(header[15:0]);
    spread_base = spread_next + 1;
    spread_next = spread_base + spread_edges * spread_length;
    if ($isunknown(header) || spread_first != cycle || spread_edges > SPREAD_EDGES ||
        spread_next > SPREAD_LINES) begin
      report($sformatf("edge %0d opens a spread change-over that spread.hex does not describe", cycle));
      spread_first = cycle;
      spread_edges = 0;
      spread_length = 1;
      spread_left = 0;
      return;
    end
    for (int index = 0; index < spread_edges; index++)
      spread_fits[index] = 1'b1;
    spread_left = spread_edges;
  endtask

  // Drop every change-over edge whose stream this output contradicts
  function automatic bit check_spread(input int band, input int cycle, input logic [31:0] got,
                                      input logic [31:0] old, input logic [31:0] want);
    for (int index = 0; index < spread_edges; index++) begin
      int change;
      logic [63:0] line;
      logic [31:0] expected;
      if (!spread_fits[index])
        continue;
      change = spread_first + index;
      if (cycle < change) begin
        expected = old;
      end else if (cycle < change + spread_length) begin
        line = spread_mem[spread_base + index * spread_length + cycle - change];
        expected = band != 0 ? line[63:32] : line[31:0];
      end else begin
        expected = want;
      end
      if (got !== expected) begin
        spread_fits[index] = 1'b0;
        spread_left--;
        if (spread_left == 0)
          report($sformatf("band %0d edge %0d: output %h, expected %h for change-over edge %0d, the last",
                           band, cycle, got, expected, change));
      end
    end
    return spread_left > 0;
  endfunction

  task automatic close_spread();
    int found;
    found = -1;
    for (int index = spread_edges - 1; index >= 0; index--)
      if (spread_fits[index])
        found = spread_first + index;
    if (found >= 0) begin
      change_overs++;
      $display("[bench] spread change-over at edge %0d, %0d of %0d edges fit", found, spread_left,
               spread_edges);
    end
    spread_open = 1'b0;
  endtask

  task automatic check_band(input int band, input int cycle, input logic [3:0] flags, input logic [31:0] got,
                            input logic [31:0] want);
    bit good;
    int offset;
    logic [31:0] old;
    old = '0;
    if (flags[1]) begin
      old = alt_mem[alt_next[band]];
      alt_next[band]++;
    end
    if (flags[0])
      return;
    compared++;
    if (flags[2]) begin
      if (!spread_open)
        open_spread(cycle);
      good = check_spread(band, cycle, got, old, want);
      if (band == 1 && cycle >= spread_first + spread_edges + spread_length - 2)
        close_spread();
    end else if (!flags[1]) begin
      changed[band] = 1'b0;
      good = (got === want);
    end else if (!changed[band]) begin
      good = (got === old) || (got === want);
      if (got !== old && got === want) begin
        changed[band] = 1'b1;
        change_overs++;
        change_edge[band] = cycle;
      end
    end else begin
      good = (got === want);
    end
    if (!good && !flags[2])
      report($sformatf("band %0d edge %0d: output %h, expected %h%s", band, cycle, got, want,
                       flags[1] ? $sformatf(" or before the change-over %h", old) : ""));

    // Count the sample for the workload figures
    offset = cycle - figure_start[band];
    if (figures && offset >= 0 && offset < figure_length) begin
      logic [47:0] exact;
      real ref_i;
      real ref_q;
      real got_i;
      real got_q;
      if (good)
        matched[band]++;
      exact = ref_mem[offset];
      ref_i = real'($signed(want[15:0])) + part(band != 0 ? exact[35:24] : exact[11:0]);
      ref_q = real'($signed(want[31:16])) + part(band != 0 ? exact[47:36] : exact[23:12]);
      got_i = real'($signed(got[15:0]));
      got_q = real'($signed(got[31:16]));
      error_power += (got_i - ref_i) ** 2 + (got_q - ref_q) ** 2;
      signal_power += ref_i ** 2 + ref_q ** 2;
    end
  endtask

  task automatic drive_timeline();
    int stim_line;
    int stim_left;
    int stim_offset;
    int exp_line;
    int exp_left;
    logic [79:0] stim;
    logic [83:0] expect_word;
    stim_line = 0;
    stim_offset = 0;
    exp_line = 0;
    exp_left = 0;
    stim = stim_mem[0];
    stim_left = int'(stim[79:68]) + 1;
    expect_word = exp_mem[0];
    exp_left = int'(expect_word[83:72]) + 1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge dp_tree);
      idle_check = 1'b0;

      // Check the outputs of the previous edge
      if (cycle > 0) begin
        if (exp_left == 0) begin
          exp_line++;
          expect_word = exp_mem[exp_line];
          exp_left = int'(expect_word[83:72]) + 1;
        end
        exp_left--;
        check_band(0, cycle - 1, expect_word[67:64], out_band0, expect_word[31:0]);
        check_band(1, cycle - 1, expect_word[71:68], out_band1, expect_word[63:32]);
        if (first_output < 0 && out_band0 != '0 && cycle - 1 > first_input && first_input >= 0)
          first_output = cycle - 1;
      end

      // Drive the inputs of this edge
      if (cycle < cycles) begin
        if (stim_left == 0) begin
          stim_line++;
          stim = stim_mem[stim_line];
          stim_left = int'(stim[79:68]) + 1;
          stim_offset = 0;
        end
        stim_left--;
        dp_rst_n = stim[65];
        in_frame = stim[64];
        if (stim[66]) begin
          in_band1 = tone_sample(stim[63:32], stim_offset);
          in_band0 = tone_sample(stim[31:0], stim_offset);
        end else begin
          in_band1 = stim[63:32];
          in_band0 = stim[31:0];
        end
        stim_offset++;
        if (first_input < 0 && in_band0 != '0)
          first_input = cycle;
      end else begin
        in_frame = 1'b0;
        in_band0 = '0;
        in_band1 = '0;
      end
      last_edge = cycle - 1;
      if (cycle > 0 && cycle % 4096 == 0)
        $display("[bench] edge %0d of %0d, %0d accesses, %0d errors", cycle, cycles, accesses, errors);
    end
  endtask

  // Test mode

  task automatic run_test_mode(input int samples);
    logic [31:0] rdata;
    logic [31:0] sent [2][$];
    int latency [2];
    int words;
    int checked;

    // Park the functional clocks low, then select scan_clk while it is low too, so that no tree
    // sees an extra rising edge at the switch.
    functional_clocks = 1'b0;
    repeat (2) @(negedge scan_clk);
    test_mode = 1'b1;
    words = obs_checked;
    $display("[bench] test mode on, scan_clk drives every tree");

    // Read ID and set band 1 ALIGN on scan_clk
    @(negedge reg_tree);
    csr_access(1'b0, 16'h0000, '0, rdata);
    if (rdata !== ID_VALUE)
      report($sformatf("ID reads %h in test mode, expected %h", rdata, ID_VALUE));
    @(negedge reg_tree);
    csr_access(1'b1, 16'h0024, 32'(TEST_ALIGN), rdata);
    @(negedge reg_tree);
    csr_access(1'b0, 16'h0024, '0, rdata);
    if (rdata !== 32'(TEST_ALIGN))
      report($sformatf("BAND1_ALIGN reads %h in test mode, expected %h", rdata, TEST_ALIGN));
    $display("[bench] test mode register accesses done, %0d errors", errors);

    // Play random samples in bypass. The pipeline holds zeros from the silence before.
    latency = '{LATENCY, LATENCY + TEST_ALIGN};
    checked = 0;
    for (int edge_count = 0; edge_count <= samples + latency[1]; edge_count++) begin
      for (int band = 0; band < 2; band++) begin
        int source;
        logic [31:0] want;
        logic [31:0] got;
        source = edge_count - 1 - latency[band];
        want = source >= 0 && source < samples ? sent[band][source] : '0;
        got = band == 0 ? out_band0 : out_band1;
        if (edge_count > 0) begin
          checked++;
          if (got !== want)
            report($sformatf("test mode band %0d edge %0d: output %h, expected %h", band, edge_count - 1,
                             got, want));
        end
      end
      in_band0 = edge_count < samples ? $urandom : '0;
      in_band1 = edge_count < samples ? $urandom : '0;
      sent[0].push_back(in_band0);
      sent[1].push_back(in_band1);
      @(negedge dp_tree);
    end

    // Require the capture bus to have moved on scan_clk
    words = obs_checked - words;
    if (words < samples)
      report($sformatf("only %0d capture words checked in test mode", words));
    $display("[bench] test mode done, %0d output samples and %0d capture words checked", checked, words);
  endtask

  // Bank swaps in test mode

  bit round_traffic = 1'b0;
  bit round_recording = 1'b0;
  int round_sample = 0;
  int frame_sample = -1;
  logic [31:0] round_outputs [2][$];

  // Drive both bands with Q fixed and I stepping by 16 over 128 values, so that every output
  // names its sample and its gain. The magnitudes stay within 3293 to 3300, all in entry 25.
  always @(negedge dp_tree) begin
    if (round_traffic) begin
      if (round_recording) begin
        round_outputs[0].push_back(out_band0);
        round_outputs[1].push_back(out_band1);
      end
      round_sample++;
      in_band0 = {ROUND_Q, 16'(16 * (round_sample % 128) - 1024)};
      in_band1 = in_band0;
      in_frame = round_sample == frame_sample;
    end
  end

  // Gain of an output, 2 for 1.0, 1 for 0.5 or 0 for neither, and its sample number modulo 128
  function automatic int round_gain(input logic [31:0] sample, output int number);
    int value;
    number = -1;
    if ($isunknown(sample))
      return 0;
    value = int'($signed(sample[15:0]));
    if (sample[31:16] == ROUND_Q && value % 16 == 0 && value >= -1024 && value < 1024) begin
      number = (value + 1024) / 16;
      return 2;
    end
    if (sample[31:16] == ROUND_Q / 2 && value % 8 == 0 && value >= -512 && value < 512) begin
      number = (value + 512) / 8;
      return 1;
    end
    return 0;
  endfunction

  // Distance of a sample number from a mark, over the 128-sample wrap
  function automatic int round_distance(input int number, input int mark);
    int distance;
    distance = (number - mark % 128 + 128) % 128;
    return distance >= 64 ? distance - 128 : distance;
  endfunction

  function automatic string mark_name(input int distance);
    if (distance == 0)
      return "m";
    return distance > 0 ? $sformatf("m + %0d", distance) : $sformatf("m - %0d", -distance);
  endfunction

  task automatic write_table_entry(input int band, input logic [15:0] coefficient);
    logic [31:0] rdata;
    logic [15:0] entry_address;
    entry_address = ADDR_TABLE + 16'(16'h0800 * band + 8 * ROUND_ENTRY);
    @(negedge reg_tree);
    csr_access(1'b1, entry_address, {16'd0, coefficient}, rdata);
    @(negedge reg_tree);
    csr_access(1'b1, entry_address + 16'd4, '0, rdata);
  endtask

  task automatic expect_status(input string when);
    logic [31:0] rdata;
    @(negedge reg_tree);
    csr_access(1'b0, ADDR_STATUS, '0, rdata);
    if (rdata !== ROUND_STATUS)
      report($sformatf("STATUS reads %h %s, expected %h", rdata, when, ROUND_STATUS));
  endtask

  // Check that the armed band flips to gain 0.5 at mark m and back at m + SECOND_MARK, and the other never
  task automatic check_round(input int band, input int first_mark);
    for (int side = 0; side < 2; side++) begin
      int gain;
      int number;
      int expected;
      int flips;
      int previous;
      int repeats;
      int mark_reads;
      expected = 2;
      flips = 0;
      previous = -1;
      repeats = 0;
      mark_reads = 0;
      foreach (round_outputs[side][position]) begin
        gain = round_gain(round_outputs[side][position], number);
        if (gain == 0) begin
          report($sformatf("band %0d output %h in the swap round fits neither gain", side,
                           round_outputs[side][position]));
          continue;
        end
        if (previous >= 0 && round_distance(number, previous) < 0)
          repeats++;
        if (number == first_mark % 128)
          mark_reads++;
        previous = number;
        if (gain == expected)
          continue;
        flips++;
        expected = gain;
        if (side != band)
          report($sformatf("band %0d flips to gain %s at the output of %s though it is not armed", side,
                           gain == 2 ? "1.0" : "0.5", mark_name(round_distance(number, first_mark))));
        else if (flips == 1 && gain == 1 && round_distance(number, first_mark) != 0)
          report($sformatf("band %0d flips to gain 0.5 at the output of %s, expected at m", side,
                           mark_name(round_distance(number, first_mark))));
        else if (flips == 2 && gain == 2 && round_distance(number, first_mark) != SECOND_MARK)
          report($sformatf("band %0d flips back to gain 1.0 at the output of %s, expected at m + %0d", side,
                           mark_name(round_distance(number, first_mark)), SECOND_MARK));
        else if (flips > 2)
          report($sformatf("band %0d flip number %0d, to gain %s at the output of %s", side, flips,
                           gain == 2 ? "1.0" : "0.5", mark_name(round_distance(number, first_mark))));
      end
      if (side == band) begin
        if (flips < 2)
          report($sformatf("band %0d flips %0d times in the swap round, expected twice", side, flips));
        if (repeats == 0 || mark_reads < 2)
          report($sformatf("band %0d reads m %0d times, so ALIGN %0d did not take effect", side, mark_reads,
                           REREAD_ALIGN));
        $display("[bench] band %0d swap round: %0d outputs, %0d flips, m read %0d times, %0d errors so far",
                 side, round_outputs[side].size(), flips, mark_reads, errors);
      end
    end
  endtask

  // Swap at m, raise ALIGN to 31 once that swap is done, and arm again for m + SECOND_MARK
  task automatic swap_round(input int band);
    logic [31:0] rdata;
    int first_mark;
    int second_mark;

    // Record from a rising edge, where the traffic process does not run
    @(posedge dp_tree);
    round_outputs[0].delete();
    round_outputs[1].delete();
    round_recording = 1'b1;

    // Arm the band and mark the second sample after csr_ack
    @(negedge reg_tree);
    csr_access(1'b1, ADDR_SWAP, 32'(1 << band), rdata);
    @(posedge dp_tree);
    first_mark = round_sample + 1;
    frame_sample = first_mark;

    // Raise ALIGN so that its write is performed a few edges after m has reached the tables
    wait (round_sample >= first_mark + ALIGN_WAIT);
    csr_access(1'b1, ADDR_BAND_ALIGN + 16'(16 * band), 32'(REREAD_ALIGN), rdata);

    // Arm again and mark a sample that is still in the magnitude stages when m is read again
    @(negedge reg_tree);
    csr_access(1'b1, ADDR_SWAP, 32'(1 << band), rdata);
    @(posedge dp_tree);
    second_mark = first_mark + SECOND_MARK;
    if (round_sample >= second_mark)
      report($sformatf("second SWAP of band %0d acknowledged before sample m + %0d, too late for its mark", band,
                       round_sample - first_mark));
    frame_sample = second_mark;
    $display("[bench] band %0d marks on samples %0d and %0d, the second SWAP acknowledged before m + %0d",
             band, first_mark, second_mark, round_sample - first_mark);

    // Record until the second mark has passed the output
    wait (round_sample >= second_mark + LATENCY + REREAD_ALIGN + 8);
    round_recording = 1'b0;
    frame_sample = -1;
    check_round(band, first_mark);
  endtask

  task automatic run_test_swaps();
    logic [31:0] rdata;

    // Turn bypass off with kernel 0 on, and bring band 1 back to ALIGN 0
    round_sample = 0;
    round_traffic = 1'b1;
    for (int band = 0; band < 2; band++) begin
      @(negedge reg_tree);
      csr_access(1'b1, ADDR_BAND_CTRL + 16'(16 * band), 32'h0000_0010, rdata);
    end
    @(negedge reg_tree);
    csr_access(1'b1, ADDR_BAND_ALIGN + 16'h0010, '0, rdata);

    // Swap gain 1.0 in on both bands, then load gain 0.5 into the shadow banks
    for (int band = 0; band < 2; band++)
      write_table_entry(band, COEFFICIENT_FULL);
    @(negedge reg_tree);
    csr_access(1'b1, ADDR_SWAP, 32'h0000_0003, rdata);
    @(posedge dp_tree);
    frame_sample = round_sample + 1;

    // Read STATUS once the mark has reached the tables
    wait (round_sample >= frame_sample + ALIGN_WAIT);
    frame_sample = -1;
    expect_status("after the first swap");
    for (int band = 0; band < 2; band++)
      write_table_entry(band, COEFFICIENT_HALF);
    $display("[bench] test mode tables loaded, %0d errors", errors);

    // Play a round on each band, then require three swaps each and no WRITE_ERROR
    for (int band = 0; band < 2; band++)
      swap_round(band);
    round_traffic = 1'b0;
    in_band0 = '0;
    in_band1 = '0;
    in_frame = 1'b0;
    expect_status("after the swap rounds");
    $display("[bench] test mode swaps done, %0d errors", errors);
  endtask

  // Clocks and watchdog
  initial begin
    wait (clocks_on);
    forever #(dp_half) dp_clk = ~dp_clk & functional_clocks;
  end

  // Start reg_clk late by the case's offset, so that its edges take another phase against dp_clk
  initial begin
    wait (clocks_on);
    if (reg_offset_ns > 0.0)
      #(reg_offset_ns);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk & functional_clocks;
  end

  initial begin
    wait (clocks_on);
    forever #(1.01725) obs_clk = ~obs_clk & functional_clocks;
  end

  initial begin
    wait (clocks_on);
    forever #(5.0) scan_clk = ~scan_clk;
  end

  initial begin
    wait (clocks_on);
    #(real'(watchdog_us) * 1000.0);
    $display("[bench] watchdog: no end after %0d us, at edge %0d", watchdog_us, last_edge);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (timeline_on);
    drive_timeline();
    timeline_done = 1'b1;
  end

  // Run
  initial begin
    string folder;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/", test_name, "/"};

    // Load the case. Fill the parameters with ones first, so that a word the file lacks reads as
    // out of range in a two-state simulator too.
    foreach (run_mem[index])
      run_mem[index] = '1;
    $readmemh({folder, "run.hex"}, run_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "exp.hex"}, exp_mem);
    $readmemh({folder, "alt.hex"}, alt_mem);
    $readmemh({folder, "spread.hex"}, spread_mem);
    $readmemh({folder, "pre.hex"}, pre_mem);
    $readmemh({folder, "ops.hex"}, ops_mem);
    $readmemh({folder, "ref.hex"}, ref_mem);
    $readmemh({folder, "tones.hex"}, tone_mem);
    $readmemh("tests/cases/sine.hex", sine_mem);
    if ($isunknown(run_mem[1]) || run_mem[1] == 0 || run_mem[1] == '1) begin
      $display("[bench] no case files for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Run at the case's dp_clk period unless told otherwise. The access deadlines of a
    // case count dp_clk cycles, so a run at another period stops here.
    case_period_ns = real'(run_mem[14]) / 1.0e6;
    if (!$value$plusargs("period_ns=%f", dp_period_ns))
      dp_period_ns = case_period_ns;
    if ($isunknown(run_mem[14]) || dp_period_ns < 0.99 * case_period_ns ||
        dp_period_ns > 1.01 * case_period_ns) begin
      $display("[bench] test %s is generated for a dp_clk period of %0.4f ns, not %0.4f ns", test_name,
               case_period_ns, dp_period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    dp_half = dp_period_ns / 2.0;

    // Take the reg_clk offset that the model replayed the crossing with
    if ($isunknown(run_mem[15]) || run_mem[15] >= 32'(int'(REG_HALF_NS * 2000.0))) begin
      $display("[bench] test %s gives no reg_clk offset below one period", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    reg_offset_ns = real'(run_mem[15]) / 1000.0;

    cycles = int'(run_mem[1]);
    op_count = int'(run_mem[4]);
    pre_count = int'(run_mem[5]);
    watchdog_us = int'(run_mem[6]);
    figures = run_mem[7] != 0;
    figure_start[0] = int'(run_mem[8]);
    figure_start[1] = int'(run_mem[9]);
    figure_length = int'(run_mem[10]);
    test_samples = int'(run_mem[13]);
    alt_next[1] = int'(run_mem[3]);
    $display("[bench] test %s: %0d preload accesses, %0d cycles, %0d accesses, dp_clk %0.4f ns",
             test_name, pre_count, cycles, op_count, dp_period_ns);
    if (reg_offset_ns > 0.0)
      $display("[bench] reg_clk starts %0.3f ns after dp_clk", reg_offset_ns);

    clocks_on = 1'b1;

    // Power-up reset of both domains. A reset held from time zero has no falling edge, so a
    // synchronizer that starts inactive clears only at its first clock edge, and the outputs are
    // checked from the fourth edge on.
    idle_port();
    repeat (4) @(negedge dp_tree);
    idle_check = 1'b1;
    repeat (3) @(negedge reg_tree);
    port_check = 1'b1;
    @(negedge dp_tree);
    dp_rst_n = 1'b1;
    @(negedge reg_tree);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_tree);

    // Preload, then let the data path settle
    run_ops(pre_count, 1'b0);
    $display("[bench] preload done, %0d accesses, %0d errors", accesses, errors);
    repeat (64) @(negedge dp_tree);

    timeline_on = 1'b1;
    run_ops(op_count, 1'b1);
    wait (timeline_done);
    $display("[bench] timeline done, %0d cycles, %0d accesses, %0d capture words checked",
             cycles, accesses, obs_checked);
    $display("[bench] %0d output samples compared, %0d change-overs seen", compared, change_overs);
    if (test_samples > 0) begin
      run_test_mode(test_samples);
      run_test_swaps();
    end

    if (figures) begin
      real rate;
      rate = real'(matched[0] < matched[1] ? matched[0] : matched[1]) / real'(figure_length);
      if (first_output < 0)
        report("no output from the workload");
      if (signal_power <= 0.0)
        report("no reference signal in the workload");
      $display("FIGURE band_samples_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", first_output - first_input);
      $display("FIGURE error_db %0.2f", signal_power > 0.0 && error_power > 0.0 ?
               10.0 * $log10(error_power / signal_power) : 0.0);
    end
    if (errors == 0) begin
      $display("[bench] %s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("[bench] %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
