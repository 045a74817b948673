// Top-level testbench of vpu_top, replaying tests/cases/NAME.vec
`timescale 1ns/1ps

module vpu_tb;

  localparam int MAX_CYCLES = 3000;
  localparam int WATCHDOG_MARGIN = 100;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int SHOWN = 20;

  // Control bytes of the end line and of a line that the file does not reach.
  // Every other line has its top three bits clear.
  localparam logic [7:0] END_LINE = 8'hFF;
  localparam logic [7:0] NO_LINE = 8'hE0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic stall = 1'b0;
  logic flush = 1'b0;
  logic ld_valid = 1'b0;
  logic [519:0] ld_data = '0;
  logic st_valid;
  logic [519:0] st_data;
  logic [15:0] status;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  vpu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .stall(stall),
    .flush(flush),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .st_valid(st_valid),
    .st_data(st_data),
    .status(status),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vector file and run settings
  logic [1143:0] vectors [0:MAX_CYCLES];
  string test_name = "";
  string vector_file = "";
  real period_ns = 1.176;
  int cycles = -1;
  int edges = 0;

  // Failure counts
  int mismatches = 0;
  int violations = 0;
  int printed = 0;

  // Throughput
  int accepted = 0;
  int first_accept = -1;
  int last_accept = -1;

  // State of the rule checks
  bit reset_seen = 1'b0;
  int known_from = 0;
  int st_quiet_from = 0;
  int store_ends = -1;
  int status_quiet_from = 0;
  int op_ends = -1;
  bit st_data_known = 1'b0;
  bit prev_rst_n = 1'b1;
  bit prev_stall = 1'b0;
  logic prev_st_valid = 1'b0;
  logic [519:0] prev_st_data = '0;

  task automatic report(string message);
    if (printed < SHOWN)
      $display("BENCH FAIL %s", message);
    printed++;
  endtask

  task automatic mismatch(int cycle, string signal, string expected, string got);
    mismatches++;
    report($sformatf("cycle %0d %s expected %s got %s", cycle, signal, expected, got));
  endtask

  task automatic violation(int cycle, string rule);
    violations++;
    report($sformatf("cycle %0d %s", cycle, rule));
  endtask

  task automatic finish_run();
    if (test_name == "workload") begin
      real rate = 0.0;
      if (accepted > 0)
        rate = real'(accepted) / real'(last_accept - first_accept + 1);
      $display("FIGURE vector_ops_per_cycle %.3f", rate);
    end
    $display("FIGURE cycles %0d", cycles);
    if (mismatches == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches against %s, %0d rule violations",
               mismatches, vector_file, violations);
    $finish;
  endtask

  task automatic abort_run(string message);
    $display("BENCH FAIL %s", message);
    $display("FIGURE cycles %0d", edges);
    $display("BENCH FAIL run aborted");
    $finish;
  endtask

  // Expected outputs of one line
  task automatic compare(int cycle, logic [1143:0] line);
    logic [2:0] check = line[546:544];
    logic expected_st_valid = line[536];
    logic [519:0] expected_st_data = line[535:16];
    logic [15:0] expected_status = line[15:0];

    if (check[0] && st_valid !== expected_st_valid)
      mismatch(cycle, "st_valid", $sformatf("%b", expected_st_valid), $sformatf("%b", st_valid));
    if (check[1] && st_data !== expected_st_data)
      mismatch(cycle, "st_data", $sformatf("%h", expected_st_data), $sformatf("%h", st_data));
    if (check[2] && status !== expected_status)
      mismatch(cycle, "status", $sformatf("%h", expected_status), $sformatf("%h", status));
  endtask

  // Rules of the interface, checked beside the vectors. Counters hold the
  // unstalled cycle ends since the first store (store_ends) or the first
  // operation (op_ends) accepted after the last reset, or -1 before it.
  task automatic check_rules(int cycle);
    bit accept = op_valid && rst_n && !stall && !flush;

    // Store port quiet after reset
    if (reset_seen && cycle >= st_quiet_from && store_ends < 4 && st_valid !== 1'b0)
      violation(cycle, $sformatf("st_valid is %b before the first store after reset", st_valid));

    // Status at its reset value
    if (reset_seen && cycle >= status_quiet_from) begin
      if (op_ends < 6 && status[7:0] !== 8'h80)
        violation(cycle, $sformatf("status[7:0] is %h, not 80, before any operation after reset reaches A", status[7:0]));
      if (op_ends < 10 && status[15:8] !== 8'h00)
        violation(cycle, $sformatf("status[15:8] is %h, not 00, before any flags after reset", status[15:8]));
      if (status[15:12] !== 4'h0)
        violation(cycle, $sformatf("status[15:12] is %h, not 0", status[15:12]));
    end

    // Outputs held through a stall
    if (reset_seen && cycle > 0 && prev_stall && prev_rst_n) begin
      if (st_valid !== prev_st_valid)
        violation(cycle, $sformatf("st_valid changed from %b to %b after a stalled cycle", prev_st_valid, st_valid));
      if (st_data !== prev_st_data)
        violation(cycle, "st_data changed after a stalled cycle");
    end

    // Known outputs once reset has acted
    if (reset_seen && cycle >= known_from && $isunknown(st_valid))
      violation(cycle, "st_valid is unknown");
    if (reset_seen && cycle >= known_from && $isunknown(status))
      violation(cycle, $sformatf("status is unknown (%h)", status));
    if (reset_seen && st_valid === 1'b1)
      st_data_known = 1'b1;
    if (st_data_known && $isunknown(st_data))
      violation(cycle, "st_data is unknown after a store");

    // Bookkeeping for the next cycle
    if (!rst_n && prev_rst_n) begin
      if (!reset_seen)
        known_from = cycle + 2;
      reset_seen = 1'b1;
      st_quiet_from = cycle + 1;
      status_quiet_from = cycle + 2;
      store_ends = -1;
      op_ends = -1;
    end
    if (accept) begin
      accepted++;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      if (store_ends < 0 && op_data[40])
        store_ends = 0;
      if (op_ends < 0)
        op_ends = 0;
    end
    if (!stall && store_ends >= 0 && store_ends < 4)
      store_ends++;
    if (!stall && op_ends >= 0 && op_ends < 10)
      op_ends++;

    prev_rst_n = rst_n;
    prev_stall = stall;
    prev_st_valid = st_valid;
    prev_st_data = st_data;
  endtask

  // Watchdog
  always @(posedge clk) begin
    edges++;
    if (edges > cycles + WATCHDOG_MARGIN)
      abort_run($sformatf("watchdog: end line not reached after %0d clock edges", edges));
  end

  initial begin
    #(WATCHDOG_NS);
    abort_run($sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
  end

  // Reads the vector file, returns the number of cycles or a reason to stop
  function automatic string load_vectors();
    logic [7:0] control;

    for (int i = 0; i <= MAX_CYCLES; i++)
      vectors[i] = {NO_LINE, 1136'd0};
    $readmemh(vector_file, vectors);

    for (int i = 0; i <= MAX_CYCLES; i++) begin
      control = vectors[i][1143:1136];
      if (control == END_LINE && i == 0)
        return $sformatf("%s holds no cycles", vector_file);
      if (control == END_LINE) begin
        cycles = i;
        return "";
      end
      if (control == NO_LINE && i == 0)
        return $sformatf("no vectors read from %s", vector_file);
      if (control == NO_LINE)
        return $sformatf("%s ends after %0d lines without its end line", vector_file, i);
      if (control[7:5] != 3'b000)
        return $sformatf("%s line %0d has control byte %h", vector_file, i, control);
    end
    return $sformatf("%s has no end line within %0d cycles", vector_file, MAX_CYCLES);
  endfunction

  // Stimulus and checks
  initial begin : replay
    string problem;
    int period_ps;
    int high_ps;
    real drive_ns;
    real sample_ns;
    logic [1143:0] line;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      problem = "no +test=NAME given";
    else if (period_ns < 0.1 || period_ns > 100.0)
      problem = $sformatf("clock period %f ns is out of range", period_ns);
    else begin
      vector_file = {"tests/cases/", test_name, ".vec"};
      problem = load_vectors();
    end
    if (problem != "") begin
      abort_run(problem);
      disable replay;
    end
    $display("replaying %s: %0d cycles at %0.3f ns", vector_file, cycles, period_ns);

    // Inputs change a tenth of a period after the edge, outputs are sampled
    // a tenth before the next one
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    drive_ns = real'(period_ps / 10) / 1000.0;
    sample_ns = real'(period_ps - 2 * (period_ps / 10)) / 1000.0;
    fork
      forever begin
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
        #(real'(period_ps - high_ps) / 1000.0);
        clk = 1'b1;
      end
    join_none

    // Cycle 0 starts at time 0 without an edge, so the first edge samples line 0
    for (int cycle = 0; cycle < cycles; cycle++) begin
      line = vectors[cycle];
      if (cycle > 0)
        @(posedge clk);
      #(drive_ns);
      rst_n = line[1140];
      op_valid = line[1139];
      stall = line[1138];
      flush = line[1137];
      ld_valid = line[1136];
      op_data = line[1135:1072];
      ld_data = line[1071:552];
      #(sample_ns);
      compare(cycle, line);
      check_rules(cycle);
    end
    finish_run();
  end

endmodule
