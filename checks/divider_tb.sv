// Divider alignment testbench

module divider_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF_PERIOD = 471;
  localparam int RESET_MIN_CYCLES = 16;
  localparam int RESET_MAX_CYCLES = 40;
  localparam int WATCH_CYCLES = 96;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic test_mode;
  logic clk_half;
  logic clk_qtr;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic core_phase_qtr;
  logic half_phase_qtr;
  logic in_reset;

  ppe_clock_reset dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .rst_core       (rst_core),
    .rst_half       (rst_half),
    .rst_qtr        (rst_qtr),
    .core_phase_qtr (core_phase_qtr),
    .half_phase_qtr (half_phase_qtr),
    .in_reset       (in_reset)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // Number the clk_core rising edges
  int      core_edge = 0;
  realtime core_rise_time = -1.0;

  always @(posedge clk_core) begin
    core_edge++;
    core_rise_time = $realtime;
  end

  // Observation window of one trial
  bit watching = 1'b0;
  int errors = 0;
  int half_first;
  int qtr_first;
  int half_last;
  int qtr_last;
  int half_rises;
  int qtr_rises;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at clk_core edge %0d: %s", core_edge, message);
    end
  endfunction

  // Place a divided rising edge on its clk_core edge
  function automatic int divided_edge(string name);
    if ($realtime != core_rise_time) begin
      report_error($sformatf("%s rises at %0t, between clk_core edges", name, $realtime));
    end
    return core_edge;
  endfunction

  always @(posedge clk_half) begin
    if (watching) begin
      int index;
      index = divided_edge("clk_half");
      if (half_rises == 0) begin
        half_first = index;
      end else if (index != half_last + 2) begin
        report_error($sformatf("clk_half rises %0d clk_core edges after its last rise", index - half_last));
      end
      half_last = index;
      half_rises++;
    end
  end

  // Every clk_qtr rise must meet a clk_half rise
  // The clk_half process may run after this one on a shared edge, so the check waits for the
  // falling clk_core edge, when both have been seen.
  always @(posedge clk_qtr) begin
    if (watching) begin
      int index;
      index = divided_edge("clk_qtr");
      if (qtr_rises == 0) begin
        qtr_first = index;
      end else if (index != qtr_last + 4) begin
        report_error($sformatf("clk_qtr rises %0d clk_core edges after its last rise", index - qtr_last));
      end
      qtr_last = index;
      qtr_rises++;
      @(negedge clk_core);
      if (half_last != index) begin
        report_error("clk_qtr rises without clk_half");
      end
    end
  end

  // Check for unknown clocks while watching
  always @(negedge clk_core) begin
    if (watching && $isunknown({clk_half, clk_qtr})) begin
      report_error($sformatf("divided clocks unknown: clk_half %b clk_qtr %b", clk_half, clk_qtr));
    end
  end

  // Bypass check while shifting
  bit shifting = 1'b0;

  always @(clk_core) begin
    if (shifting) begin
      #(CORE_HALF_PERIOD / 2);
      if (clk_half !== clk_core || clk_qtr !== clk_core) begin
        report_error($sformatf("test mode: clk_half %b clk_qtr %b against clk_core %b", clk_half, clk_qtr,
                               clk_core));
      end
    end
  end

  // Load random counter states
  // A forced and released variable keeps the value until the next clock edge writes it.
  logic [1:0] divider_value;
  logic [1:0] phase_value;

  task automatic scramble_counters();
    divider_value = 2'($urandom);
    phase_value = 2'($urandom);
    force dut.divider_count = divider_value;
    force dut.phase_count = phase_value;
    #1;
    release dut.divider_count;
    release dut.phase_count;
  endtask

  // Move rst_core_n away from the clk_core edges
  task automatic set_reset_pin(logic value);
    @(posedge clk_core);
    #($urandom_range(CORE_HALF_PERIOD * 9 / 5, CORE_HALF_PERIOD / 5));
    rst_core_n = value;
  endtask

  // Reset, then watch the divided clocks
  task automatic reset_and_watch(int trial, string start);
    int reset_cycles;
    int errors_before;
    reset_cycles = $urandom_range(RESET_MAX_CYCLES, RESET_MIN_CYCLES);
    errors_before = errors;

    set_reset_pin(1'b0);
    repeat (reset_cycles - 1) @(negedge clk_core);
    half_rises = 0;
    qtr_rises = 0;
    set_reset_pin(1'b1);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk_core);
    watching = 1'b0;

    if (half_rises == 0 || qtr_rises == 0) begin
      report_error($sformatf("after release clk_half rose %0d times, clk_qtr %0d times", half_rises, qtr_rises));
    end else if (half_first != qtr_first) begin
      report_error($sformatf("first rises after release differ: clk_half at edge %0d, clk_qtr at edge %0d",
                             half_first, qtr_first));
    end
    if (trial < 8 || errors != errors_before || trial % 50 == 0) begin
      $display("trial %4d: %-22s reset %2d cycles, first clk_half rise %3d and clk_qtr rise %3d edges after release, %s",
               trial, start, reset_cycles, half_first - (core_edge - WATCH_CYCLES),
               qtr_first - (core_edge - WATCH_CYCLES), errors == errors_before ? "aligned" : "NOT aligned");
    end
  endtask

  // Trials
  initial begin
    int trials;
    int shift_trials;
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 200;
    end
    shift_trials = 0;
    test_mode = 1'b0;
    rst_core_n = 1'b1;

    // Start from the power-up state
    repeat (5) @(negedge clk_core);
    reset_and_watch(0, "power-up state");

    for (int trial = 1; trial < trials; trial++) begin
      if (trial % 4 == 3) begin
        // Shift with the bypass muxes passing clk_core, then leave test mode and reset the core
        @(negedge clk_core);
        test_mode = 1'b1;
        #(CORE_HALF_PERIOD / 2);
        shifting = 1'b1;
        repeat ($urandom_range(40, 8)) begin
          @(negedge clk_core);
          scramble_counters();
        end
        shifting = 1'b0;
        @(negedge clk_core);
        test_mode = 1'b0;
        repeat ($urandom_range(7)) @(negedge clk_core);
        reset_and_watch(trial, "after scan shift");
        shift_trials++;
      end else begin
        // Random counters, random time before the reset
        @(negedge clk_core);
        scramble_counters();
        repeat ($urandom_range(5)) @(negedge clk_core);
        reset_and_watch(trial, "random counters");
      end
    end

    $display("%0d trials, %0d of them after scan shift, %0d errors", trials, shift_trials, errors);
    if (errors != 0) begin
      $display("FAIL: divider alignment");
      $fatal(1, "divider alignment failed");
    end
    $display("PASS: divider alignment");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: divider alignment timed out");
    $fatal(1, "time-out");
  end

endmodule
