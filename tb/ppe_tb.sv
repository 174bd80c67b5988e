// Marigold-PPE top-level testbench

module ppe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ppe_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  SHIFT_CYCLES = 700;

  // Delay of a CTRL write to the sequencer, in clk_core cycles (about 2 pclk cycles)
  localparam int  CTRL_WRITE_CYCLES = 20;

  // Clocks
  logic clk_core;
  logic pclk;
  real  core_period_ns;
  real  core_clock_ns;
  real  pclk_phase_ps;

  // Ports
  logic         rst_core_n;
  logic         presetn;
  logic [511:0] smp_data;
  logic         smp_valid;
  logic         smp_start;
  logic [23:0]  sched_data;
  logic         sched_valid;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;
  logic         est_ready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Run options
  string test_name;
  string case_override;
  int    seed;
  int    phase_bins;
  real   watchdog_us;

  // Reference for clk_qtr phases: a clk_core posedge of every fourth cycle
  logic [1:0] quad_count;
  real        quad_ref_ns;
  real        quad_period_ns;

  ppe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .sched_data (sched_data),
    .sched_valid(sched_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .est_data   (est_data),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ppe_tb_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .rst_core_n    (rst_core_n),
    .core_period_ns(core_period_ns),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  ppe_tb_stimulus u_stimulus (
    .clk_core   (clk_core),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .sched_data (sched_data),
    .sched_valid(sched_valid)
  );

  ppe_tb_records u_records (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .est_data  (est_data),
    .est_valid (est_valid),
    .est_ready (est_ready)
  );

  // Options and clocks
  initial begin
    core_period_ns = 0.9412;
    pclk_phase_ps = 0.0;
    seed = 1;
    phase_bins = 4;
    watchdog_us = 0.0;
    keep_going = 1'b0;
    failures = 0;
    cycle = 0;
    test_name = "workload";
    case_override = "";
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("pclk_phase_ps=%f", pclk_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phase_bins));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    keep_going = $test$plusargs("keep_going");
    core_clock_ns = core_period_ns >= 0.1 && core_period_ns <= 100.0 ? core_period_ns : 0.9412;

    // Start the clocks only once the periods are known
    clk_core = 1'b0;
    pclk = 1'b0;
    fork
      forever begin
        #(core_clock_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(pclk_phase_ps / 1000.0);
        forever begin
          #(PCLK_PERIOD_NS / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial begin
    quad_count = '0;
    quad_ref_ns = 0.0;
    quad_period_ns = 4.0 * 0.9412;
  end

  always @(posedge clk_core) begin
    if (quad_count == 2'd0) begin
      if (quad_ref_ns > 0.0)
        quad_period_ns = $realtime - quad_ref_ns;
      quad_ref_ns = $realtime;
    end
    quad_count <= quad_count + 2'd1;
  end

  // Watchdog, checked every microsecond
  initial begin
    forever begin
      #1000.0;
      if (watchdog_us > 0.0 && $realtime > watchdog_us * 1000.0)
        fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
    end
  end

  // Waiting
  task automatic wait_core_cycles(longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle + 1 < target)
      @(negedge clk_core);
  endtask

  // Phase of a time within four clk_core periods, in bins
  function automatic int phase_bin(real at_ns);
    real offset;
    offset = at_ns - quad_ref_ns;
    offset = offset - quad_period_ns * $floor(offset / quad_period_ns);
    return int'($floor(offset / quad_period_ns * phase_bins)) % phase_bins;
  endfunction

  // Wait for the pclk posedge before one whose phase is in the bin
  task automatic wait_phase(int bin);
    for (int attempt = 0; attempt < 256; attempt++) begin
      @(posedge pclk);
      if (phase_bin($realtime + PCLK_PERIOD_NS) == bin)
        return;
    end
    fail($sformatf("pclk never reached clk_qtr phase bin %0d", bin));
  endtask

  // Resets, asserted at a random point of a cycle
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(core_clock_ns * $urandom_range(950, 50) / 1000.0);
    rst_core_n = 1'b0;
    #(core_clock_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(PCLK_PERIOD_NS * $urandom_range(950, 50) / 1000.0);
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * cycles);
    presetn = 1'b1;
  endtask

  // Both resets from time 0, then wait for the core to answer
  // With +minimum_power_on each reset ends right after its minimum number of clock edges, and
  // everything that a core reset clears is read back, for runs from a random start state.
  task automatic power_on();
    bit minimum;
    minimum = $test$plusargs("minimum_power_on");
    rst_core_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (minimum) begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          #(core_clock_ns * 0.3);
          rst_core_n = 1'b1;
        end
        begin
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          #(PCLK_PERIOD_NS * 0.3);
          presetn = 1'b1;
        end
      join
    end else begin
      #(PCLK_PERIOD_NS * 8);
      presetn = 1'b1;
      rst_core_n = 1'b1;
    end
    u_apb.monitor_enable = 1'b1;
    wait_core_cycles(RELEASE_CYCLES + 4);
    u_records.armed = 1'b1;
    u_records.mode = RECORDS_NONE;
    wait_core_ready();
    if (minimum) begin
      check_cleared('0, '0);
      note("out of minimum resets");
    end else begin
      note("out of reset");
    end
  endtask

  task automatic wait_core_ready();
    u_apb.poll(ADDR_STATUS, '1, STATUS_AFTER_RESET, 40, "STATUS after a core reset");
  endtask

  // Configuration
  task automatic load_training(bit second);
    logic [63:0] word;
    u_apb.write(ADDR_PRE_ADDR, '0);
    for (int index = 0; index < 128; index++) begin
      word = second ? case_training2[index] : case_config[4 + index];
      u_apb.write(ADDR_PRE_DATA_LO, word[31:0]);
      u_apb.write(ADDR_PRE_DATA_HI, word[63:32]);
    end
    u_apb.read_check(ADDR_PRE_ADDR, '0, "PRE_ADDR after 128 training words");
    u_apb.read_check(ADDR_PRE_DATA_HI, word[63:32], "PRE_DATA_HI after the last word");
  endtask

  task automatic swap_training();
    logic [31:0] status;
    u_apb.read(ADDR_STATUS, status);
    u_apb.write(ADDR_COMMAND, COMMAND_SWAP);
    u_apb.poll(ADDR_STATUS, 32'h6, {29'b0, ~status[STATUS_ACTIVE_BANK], 2'b00}, 20,
               "training swap");
  endtask

  task automatic read_program(input logic [4:0] address, output logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    u_apb.write(ADDR_UCODE_ADDR, 32'(address));
    u_apb.read(ADDR_UCODE_LO, low);
    u_apb.read(ADDR_UCODE_HI, high);
    if (high[31:16] !== '0)
      fail($sformatf("UCODE_HI of word %0d has bits above 15 set: %h", address, high));
    word = {high[15:0], low};
  endtask

  task automatic check_program(string what);
    logic [47:0] word;
    for (int address = 0; address < PROGRAM_LENGTH; address++) begin
      read_program(5'(address), word);
      if (word !== DEFAULT_PROGRAM[address])
        fail($sformatf("%s: microcode word %0d reads %h, expected %h", what, address, word,
                       DEFAULT_PROGRAM[address]));
    end
  endtask

  task automatic load_program();
    u_apb.write(ADDR_UCODE_ADDR, '0);
    for (int address = 0; address < PROGRAM_LENGTH; address++) begin
      u_apb.write(ADDR_UCODE_LO, DEFAULT_PROGRAM[address][31:0]);
      u_apb.write(ADDR_UCODE_HI, {16'b0, DEFAULT_PROGRAM[address][47:32]});
    end
    u_apb.read_check(ADDR_UCODE_ADDR, PROGRAM_LENGTH, "UCODE_ADDR after the program");
    check_program("program load");
  endtask

  // One store word, written while halted, and read back
  task automatic write_program_word(input logic [4:0] address, input logic [47:0] word);
    logic [47:0] stored;
    u_apb.write(ADDR_UCODE_ADDR, 32'(address));
    u_apb.write(ADDR_UCODE_LO, word[31:0]);
    u_apb.write(ADDR_UCODE_HI, {16'b0, word[47:32]});
    read_program(address, stored);
    if (stored !== word)
      fail($sformatf("microcode word %0d reads %h, written %h", address, stored, word));
  endtask

  // Halt while word 0 waits for a burst, which takes effect at once
  task automatic halt_idle(string what);
    logic [31:0] status;
    u_apb.write(ADDR_CTRL, '0);
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h1, 4, what);
    u_apb.read(ADDR_STATUS, status);
    if (status[12:STATUS_PC] !== 5'd0)
      fail($sformatf("%s: STATUS.PC is %0d, expected 0", what, status[12:STATUS_PC]));
  endtask

  task automatic configure_sequence();
    u_apb.read_check(ADDR_ID, ID_VALUE, "ID");
    u_apb.write(ADDR_SYNC_LO, case_config[0][31:0]);
    u_apb.write(ADDR_SYNC_HI, case_config[0][63:32]);
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    u_apb.read_check(ADDR_SYNC_LO, case_config[0][31:0], "SYNC_LO");
    u_apb.read_check(ADDR_SYNC_HI, case_config[0][63:32], "SYNC_HI");
    u_apb.read_check(ADDR_SYNC_THRESHOLD, {23'b0, case_config[1][8:0]}, "SYNC_THRESHOLD");
    load_training(1'b0);
    swap_training();
    load_program();
    u_apb.write(ADDR_SEQ_PC, '0);
    u_apb.write(ADDR_CTRL, 32'h1);
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h0, 4, "sequencer start");
    note("configured");
  endtask

  // Configuration registers that no reset of the APB side and no traffic may change
  task automatic check_config_kept(string what);
    u_apb.read_check(ADDR_SYNC_LO, case_config[0][31:0], what);
    u_apb.read_check(ADDR_SYNC_HI, case_config[0][63:32], what);
    u_apb.read_check(ADDR_SYNC_THRESHOLD, {23'b0, case_config[1][8:0]}, what);
    u_apb.read_check(ADDR_CTRL, 32'h1, what);
    u_apb.read_check(ADDR_SEQ_PC, '0, what);
  endtask

  task automatic check_counters(int seq_offset);
    logic [31:0] value;
    logic [31:0] expected;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      u_apb.read(counter_address(index), value);
      expected = case_counts[index];
      if (index == COUNTER_COUNT - 1)
        expected = (expected + 32'(seq_offset)) & 32'hFF;
      if (value !== expected)
        fail($sformatf("%s reads %0d, expected %0d", counter_name(index), value, expected));
    end
    note($sformatf("counters of case %s match", case_name));
  endtask

  // Everything that a core reset clears
  task automatic check_cleared_sequence(logic [31:0] pre_data_low, logic [31:0] pre_address);
    logic [47:0] word;
    u_apb.read_check(ADDR_STATUS, STATUS_AFTER_RESET, "STATUS after core reset");
    u_apb.read_check(ADDR_CTRL, '0, "CTRL after core reset");
    u_apb.read_check(ADDR_SYNC_LO, '0, "SYNC_LO after core reset");
    u_apb.read_check(ADDR_SYNC_HI, '0, "SYNC_HI after core reset");
    u_apb.read_check(ADDR_SYNC_THRESHOLD, '0, "SYNC_THRESHOLD after core reset");
    u_apb.read_check(ADDR_PRE_ADDR, pre_address, "PRE_ADDR after core reset");
    u_apb.read_check(ADDR_PRE_DATA_LO, pre_data_low, "PRE_DATA_LO after core reset");
    u_apb.read_check(ADDR_PRE_DATA_HI, '0, "PRE_DATA_HI after core reset");
    u_apb.read_check(ADDR_SEQ_PC, '0, "SEQ_PC after core reset");
    for (int index = 0; index < COUNTER_COUNT; index++)
      u_apb.read_check(counter_address(index), '0, {counter_name(index), " after core reset"});
    for (int address = 31; address >= 0; address--) begin
      read_program(5'(address), word);
      if (word !== '0)
        fail($sformatf("microcode word %0d reads %h after core reset", address, word));
    end
    note("core reset cleared the registers and the microcode store");
  endtask

  // Play the loaded case and wait for every record and counter
  task automatic play_case(int seq_offset);
    u_records.expect_case(seq_offset);
    u_stimulus.play();
    finish_case(seq_offset);
  endtask

  task automatic finish_case_sequence(int seq_offset);
    longint last_start;
    longint deadline;

    last_start = burst_start_cycle[burst_count-1];
    deadline = last_start + 64 + 3 * LATENCY_BOUND + u_records.hold_cycles;
    while (u_records.expected_index < record_count) begin
      @(negedge clk_core);
      if (cycle + 1 > deadline) begin
        fail($sformatf("case %s: %0d of %0d records after %0d cycles", case_name,
                       u_records.expected_index, record_count, deadline - last_start));
        break;
      end
    end

    // Every case ends with a record, so the counters are final once it has left
    wait_core_cycles(100);
    check_counters(seq_offset);
  endtask

  // Long sequences run in one job process, so that each call site stays small
  typedef enum int {JOB_CONFIGURE, JOB_CHECK_CLEARED, JOB_FINISH_CASE} job_t;
  job_t        job;
  bit          job_busy;
  logic [31:0] job_first;
  logic [31:0] job_second;

  task automatic run_job(job_t which, logic [31:0] first, logic [31:0] second);
    wait (!job_busy);
    job = which;
    job_first = first;
    job_second = second;
    job_busy = 1'b1;
    wait (!job_busy);
  endtask

  task automatic configure();
    run_job(JOB_CONFIGURE, '0, '0);
  endtask

  task automatic check_cleared(logic [31:0] pre_data_low, logic [31:0] pre_address);
    run_job(JOB_CHECK_CLEARED, pre_data_low, pre_address);
  endtask

  task automatic finish_case(int seq_offset);
    run_job(JOB_FINISH_CASE, 32'(seq_offset), '0);
  endtask

  initial begin : jobs
    job = JOB_CONFIGURE;
    job_busy = 1'b0;
    job_first = '0;
    job_second = '0;
    forever begin
      wait (job_busy);
      case (job)
        JOB_CONFIGURE:     configure_sequence();
        JOB_CHECK_CLEARED: check_cleared_sequence(job_first, job_second);
        default:           finish_case_sequence(int'(job_first));
      endcase
      job_busy = 1'b0;
    end
  end

  function automatic string default_case(string test);
    if (case_override != "")
      return case_override;
    case (test)
      "workload", "schedule", "drops", "onu_repeat", "swap", "program": return test;
      "short_program": return "workload";
      default: return "onu_repeat";
    endcase
  endfunction

  // Sustained bursts at the closest spacing
  task automatic test_workload();
    configure();
    u_records.ready_percent = 100;
    play_case(0);
    $display("FIGURE latency_cycles %0d", u_records.worst_latency);
    note($sformatf("worst latency %0d cycles (burst %0d), bound %0d", u_records.worst_latency,
                   u_records.worst_burst, LATENCY_BOUND));
    check_throughput();
  endtask

  // Every burst at the closest spacing refined within the bound and none dropped, and each
  // preamble captured while the burst before it is refined
  task automatic check_throughput();
    longint spacing;
    longint closest;
    longint overlap;
    longint least_overlap;

    if (record_count != burst_count || u_records.expected_index != burst_count)
      fail($sformatf("throughput: %0d records of %0d bursts", u_records.expected_index,
                     burst_count));
    if (u_records.worst_latency > LATENCY_BOUND)
      fail($sformatf("throughput: burst %0d took %0d cycles, bound %0d", u_records.worst_burst,
                     u_records.worst_latency, LATENCY_BOUND));
    u_apb.read_check(ADDR_BURSTS_DONE, 32'(burst_count), "BURSTS_DONE after the workload");
    for (int index = 1; index < COUNTER_COUNT - 2; index++)
      u_apb.read_check(counter_address(index), '0, {counter_name(index), " after the workload"});

    closest = 0;
    least_overlap = 0;
    for (int burst = 1; burst < burst_count; burst++) begin
      spacing = burst_start_cycle[burst] - burst_start_cycle[burst-1];
      if (closest == 0 || spacing < closest)
        closest = spacing;

      // Preamble cycles of this burst sent before the record of the one before it
      overlap = u_records.record_cycle[burst-1] - burst_start_cycle[burst];
      if (overlap <= 0)
        fail($sformatf("throughput: burst %0d started %0d cycles after the record of burst %0d",
                       burst, -overlap, burst - 1));
      if (u_records.record_cycle[burst-1] > burst_last_cycle[burst])
        fail($sformatf("throughput: burst %0d waited %0d cycles for burst %0d", burst,
                       u_records.record_cycle[burst-1] - burst_last_cycle[burst], burst - 1));
      if (burst == 1 || overlap < least_overlap)
        least_overlap = overlap;
    end
    if (closest != S_MIN)
      fail($sformatf("throughput: closest spacing %0d cycles, the specification's is %0d",
                     closest, S_MIN));
    $display("FIGURE throughput_bursts_per_mcycle %0.1f", 1.0e6 / real'(closest));
    note($sformatf("%0d bursts %0d cycles apart, none dropped", burst_count, closest));
    note($sformatf("each preamble started at least %0d cycles before the previous record",
                   least_overlap));
  endtask

  // A case with idle cycles inside bursts, random backpressure and presetn pulses
  task automatic test_case_plain();
    int value;
    configure();
    value = 0;
    if ($value$plusargs("idle=%d", value)) begin
      u_stimulus.idle_percent = value;
      u_stimulus.garbage = 1'b1;
    end
    value = 100;
    void'($value$plusargs("ready=%d", value));
    u_records.ready_percent = value;
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      if ($test$plusargs("apb_reset"))
        apb_reset_checks();
    join
    finish_case(0);
  endtask

  // Error responses and register bits while the case plays
  task automatic apb_error_checks();
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h02C, 12'h05C, 12'h060, 12'h400, 12'hFFC};

    foreach (unmapped[index]) begin
      u_apb.read_refused(unmapped[index], "unmapped address");
      u_apb.write_refused(unmapped[index], $urandom(), "unmapped address");
    end
    u_apb.write_refused(ADDR_ID, 32'h0, "read-only ID");
    u_apb.read_check(ADDR_ID, ID_VALUE, "ID after a refused write");
    u_apb.write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
    for (int index = 0; index < COUNTER_COUNT; index++)
      u_apb.write_refused(counter_address(index), 32'h5A5A, counter_name(index));
    u_apb.read_check(ADDR_COMMAND, '0, "COMMAND reads as 0");

    // Low address bits are ignored
    u_apb.read_check(ADDR_SYNC_LO | 12'h3, case_config[0][31:0], "SYNC_LO at byte 3");
    u_apb.read_check(ADDR_ID | 12'h1, ID_VALUE, "ID at byte 1");

    // Unlisted bits read as 0
    u_apb.read(ADDR_STATUS, data);
    if (data[31:13] !== '0 || data[7:6] !== '0)
      fail($sformatf("STATUS has unlisted bits set: %h", data));
    u_apb.write(ADDR_PRE_ADDR, 32'hFFFF_FF80 | 32'd5);
    u_apb.read_check(ADDR_PRE_ADDR, 32'd5, "PRE_ADDR bits above 6");
    u_apb.write(ADDR_PRE_ADDR, '0);
    u_apb.write(ADDR_CTRL, 32'hFFFF_FFFF);
    u_apb.read_check(ADDR_CTRL, 32'h1, "CTRL bits above 0");
    note("APB error responses ok");
  endtask

  task automatic test_drops();
    configure();
    u_records.ready_percent = 50;
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      apb_error_checks();
    join
    finish_case(0);

    // Reserved threshold bits, then back
    u_apb.write(ADDR_SYNC_THRESHOLD, 32'hFFFF_FE00 | case_config[1][31:0]);
    u_apb.read_check(ADDR_SYNC_THRESHOLD, {23'b0, case_config[1][8:0]},
                     "SYNC_THRESHOLD bits above 8");
    check_config_kept("configuration after the case");
  endtask

  // Store writes refused while the sequencer runs, and the store unchanged
  task automatic program_refused_checks(string what);
    logic [31:0] address;
    u_apb.read(ADDR_UCODE_ADDR, address);
    u_apb.write_refused(ADDR_UCODE_ADDR, 32'd3, {"UCODE_ADDR ", what});
    u_apb.write_refused(ADDR_UCODE_LO, 32'hDEAD_BEEF, {"UCODE_LO ", what});
    u_apb.write_refused(ADDR_UCODE_HI, 32'h0000_BEEF, {"UCODE_HI ", what});
    u_apb.write_refused(ADDR_SEQ_PC, 32'd4, {"SEQ_PC ", what});
    u_apb.read_check(ADDR_UCODE_ADDR, address, {"UCODE_ADDR after refused writes ", what});
    u_apb.read_check(ADDR_UCODE_LO, DEFAULT_PROGRAM[address[4:0]][31:0],
                     {"store after refused writes ", what});
    u_apb.read_check(ADDR_UCODE_HI, {16'b0, DEFAULT_PROGRAM[address[4:0]][47:32]},
                     {"store after refused writes ", what});
    u_apb.read_check(ADDR_SEQ_PC, '0, {"SEQ_PC after a refused write ", what});
  endtask

  // Halted while idle: a split write, SEQ_PC, and the program unchanged
  task automatic program_halted_checks();
    logic [47:0] word;
    logic [47:0] pattern;

    pattern = {$urandom(), $urandom()};
    read_program(5'd31, word);
    u_apb.write(ADDR_UCODE_LO, pattern[31:0]);
    u_apb.read_check(ADDR_UCODE_LO, word[31:0], "store word 31 after the low half only");
    u_apb.read_check(ADDR_UCODE_HI, {16'b0, word[47:32]}, "store word 31 after the low half only");
    u_apb.read_check(ADDR_UCODE_ADDR, 32'd31, "UCODE_ADDR after the low half");
    u_apb.write(ADDR_UCODE_HI, {16'hFFFF, pattern[47:32]});
    u_apb.read_check(ADDR_UCODE_ADDR, 32'd0, "UCODE_ADDR after the commit of word 31");
    read_program(5'd31, word);
    if (word !== pattern)
      fail($sformatf("split write of word 31: reads %h, written %h", word, pattern));
    u_apb.write(ADDR_SEQ_PC, 32'hFFFF_FFE0 | 32'd17);
    u_apb.read_check(ADDR_SEQ_PC, 32'd17, "SEQ_PC while halted");
    check_program("store while halted");
    u_apb.write(ADDR_SEQ_PC, '0);
    note("split store write while halted ok");
  endtask

  task automatic test_onu_repeat();
    logic [31:0] sequence_number;

    configure();
    program_refused_checks("while running idle");

    // First pass with the first record held back, and refused store writes mid-burst
    u_records.ready_percent = 80;
    u_records.hold_record = 0;
    u_records.hold_cycles = 1500;
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      begin
        while (burst_last_cycle[0] == 0)
          @(negedge clk_core);
        wait_core_cycles(PASS_CYCLES);
        program_refused_checks("during a burst");
      end
    join
    finish_case(0);
    if (u_records.held_cycles_seen < 1500)
      fail($sformatf("est_valid was held for %0d cycles, expected 1500",
                     u_records.held_cycles_seen));
    u_records.hold_record = -1;
    u_records.hold_cycles = 0;

    // Word 0 waits for a burst, so clearing RUN halts at once
    u_apb.write(ADDR_CTRL, '0);
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h1, 4, "halt while word 0 waits");
    program_halted_checks();

    // Replay with cleared seeds and counters
    u_apb.read(ADDR_SEQ_NUMBER, sequence_number);
    u_apb.write(ADDR_COMMAND, COMMAND_SEED_CLEAR | COMMAND_COUNTER_CLEAR);
    for (int index = 0; index < COUNTER_COUNT - 1; index++)
      u_apb.read_check(counter_address(index), '0, {counter_name(index), " after COUNTER_CLEAR"});
    u_apb.read_check(ADDR_SEQ_NUMBER, sequence_number, "SEQ_NUMBER after COUNTER_CLEAR");
    u_apb.write(ADDR_CTRL, 32'h1);
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h0, 4, "sequencer restart");
    play_case(int'(sequence_number));
  endtask

  // A swap requested during one pass of burst k
  task automatic test_swap();
    int pass;
    int burst;
    int latency;
    longint request_cycle;
    logic [31:0] status;

    pass = 1;
    void'($value$plusargs("swap_pass=%d", pass));
    if (pass < 1 || pass > 4)
      fail($sformatf("+swap_pass=%0d, expected 1 to 4", pass));
    burst = int'(case_training2[128]);
    configure();
    load_training(1'b1);
    u_apb.read(ADDR_STATUS, status);
    if (status[STATUS_SWAP_PENDING] !== 1'b0 || status[STATUS_ACTIVE_BANK] !== 1'b1)
      fail($sformatf("STATUS %h after loading the second training set", status));
    u_records.ready_percent = 100;
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      begin
        // Time the request from the last preamble cycle, by the latency seen so far
        while (burst_last_cycle[burst] == 0)
          @(negedge clk_core);
        latency = u_records.worst_latency > 0 ? u_records.worst_latency : BUDGET_TOTAL;
        request_cycle = burst_last_cycle[burst] + longint'(pass_middle(pass)) * latency
                        / BUDGET_TOTAL;
        wait_until_cycle(request_cycle);
        u_apb.write(ADDR_COMMAND, COMMAND_SWAP);
        u_apb.read(ADDR_STATUS, status);
        note($sformatf("swap requested in pass %0d of burst %0d, %0d cycles after its preamble",
                       pass, burst, request_cycle - burst_last_cycle[burst]));
        note($sformatf("STATUS %h (PC %0d) after the request", status, status[12:8]));
        if (status[STATUS_SWAP_PENDING] !== 1'b1 || status[STATUS_BUSY] !== 1'b1)
          fail($sformatf("the swap request did not fall inside burst %0d: STATUS %h", burst,
                         status));

        // Training writes are refused while the swap is pending, and a second swap merges
        u_apb.write(ADDR_PRE_DATA_LO, ~case_training2[0][31:0]);
        u_apb.write_refused(ADDR_PRE_DATA_HI, ~case_training2[0][63:32],
                            "PRE_DATA_HI while a swap is pending");
        u_apb.read_check(ADDR_PRE_ADDR, '0, "PRE_ADDR after a refused training write");
        u_apb.write(ADDR_COMMAND, COMMAND_SWAP);
        u_apb.poll(ADDR_STATUS, 32'h6, 32'h0, 400, "swap after the burst");
        if (u_records.expected_index <= record_index_of(burst))
          fail($sformatf("the swap took effect before the record of burst %0d", burst));
        note("swap took effect once, after the burst");

        // Training writes are taken again, into the macro that was active
        u_apb.write(ADDR_PRE_DATA_HI, ~case_training2[0][63:32]);
        u_apb.read_check(ADDR_PRE_ADDR, 32'd1, "PRE_ADDR after the swap");
      end
    join
    finish_case(0);
  endtask

  // Program control: the case's steps, with every halt where the model puts it
  task automatic check_halted(int pc, int seq_pc, bit busy, string what);
    logic [31:0] status;
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h1, 40, what);
    u_apb.read(ADDR_STATUS, status);
    if (status[12:STATUS_PC] !== 5'(pc) || status[STATUS_BUSY] !== busy)
      fail($sformatf("%s: STATUS %h, expected PC %0d and BUSY %0d", what, status, pc, busy));
    u_apb.read_check(ADDR_CTRL, '0, {"CTRL after ", what});
    u_apb.read_check(ADDR_SEQ_PC, 32'(seq_pc), {"SEQ_PC after ", what});
  endtask

  // Port cycle of the last CTRL.RUN write of the program steps
  longint run_cycle;

  // Hold the sequencer halted after a stop, and check that it stays so
  task automatic hold_halted(logic [63:0] step, int records, string what);
    logic [31:0] status;
    wait_core_cycles(int'(step[59:48]));
    u_apb.read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[12:STATUS_PC] !== step[4:0])
      fail($sformatf("%s: STATUS %h %0d cycles into the halt", what, status, step[59:48]));
    if (u_records.expected_index != records)
      fail($sformatf("%s: a record came while halted", what));
    note($sformatf("%s: halted with PC %0d for %0d cycles", what, status[12:STATUS_PC],
                   step[59:48]));
  endtask

  task automatic run_steps(int first, int last, inout int seq_pc);
    logic [63:0] step;
    logic [31:0] status;
    int burst;
    int pass;
    int records;
    int latency;
    longint start;
    longint request;
    string what;

    for (int index = first; index <= last; index++) begin
      step = case_steps[index];
      records = int'(step[31:16]);
      case (int'(step[63:60]))
        STEP_STORE: write_program_word(step[52:48], step[47:0]);
        STEP_SEQ_PC: begin
          seq_pc = int'(step[4:0]);
          u_apb.write(ADDR_SEQ_PC, 32'(seq_pc));
        end
        STEP_RUN: begin
          run_cycle = cycle + 1;
          u_apb.write(ADDR_CTRL, 32'h1);
        end
        STEP_HALT: begin
          while (u_records.expected_index < records)
            @(negedge clk_core);
          check_halted(int'(step[4:0]), seq_pc, step[8],
                       $sformatf("step %0d, the halt after %0d records", index, records));
        end
        STEP_STOP, STEP_STOP_SOLVE: begin
          // Clear RUN in the given pass, or in the solve after it: the sequencer stops once that
          // pass or solve is done. Refinement starts once the burst is captured and the program
          // runs. The solve lasts about 80 cycles, so it is timed by the first record's latency,
          // and the write starts early by its own delay.
          burst = int'(step[39:32]);
          pass = int'(step[47:40]);
          while (burst_last_cycle[burst] == 0)
            @(negedge clk_core);
          start = burst_last_cycle[burst];
          if (run_cycle + CTRL_WRITE_CYCLES > start)
            start = run_cycle + CTRL_WRITE_CYCLES;
          if (int'(step[63:60]) == STEP_STOP) begin
            request = start + pass_middle(pass);
            what = $sformatf("step %0d, a stop in pass %0d of burst %0d", index, pass, burst);
          end else begin
            latency = u_records.first_latency > 0 ? u_records.first_latency : BUDGET_TOTAL;
            request = start + longint'(solve_middle(pass)) * latency / BUDGET_TOTAL
                      - CTRL_WRITE_CYCLES;
            what = $sformatf("step %0d, a stop in the solve after pass %0d of burst %0d", index,
                             pass, burst);
          end
          wait_until_cycle(request);
          u_apb.write(ADDR_CTRL, '0);
          check_halted(int'(step[4:0]), seq_pc, step[8], what);
          hold_halted(step, records, what);
        end
        STEP_STOP_IDLE: begin
          // Clear RUN while the program waits for the next burst, before that burst is ready
          what = $sformatf("step %0d, a stop while waiting for a burst", index);
          if (records < record_count && burst_last_cycle[record_burst[records]] != 0)
            fail($sformatf("%s: burst %0d had already been sent", what, record_burst[records]));
          u_apb.write(ADDR_CTRL, '0);
          check_halted(int'(step[4:0]), seq_pc, step[8], what);
          hold_halted(step, records, what);
        end
        STEP_RESUME: begin
          // Resume where the halted program goes on: SEQ_PC from STATUS.PC
          u_apb.read(ADDR_STATUS, status);
          if (status[STATUS_HALTED] !== 1'b1 || status[12:STATUS_PC] !== step[4:0])
            fail($sformatf("step %0d: STATUS %h before the resume, expected PC %0d", index,
                           status, step[4:0]));
          seq_pc = int'(status[12:STATUS_PC]);
          u_apb.write(ADDR_SEQ_PC, 32'(seq_pc));
          note($sformatf("step %0d: SEQ_PC written with STATUS.PC %0d", index, seq_pc));
        end
        default: fail($sformatf("program step %0d of case %s is %h", index, case_name, step));
      endcase
    end
  endtask

  task automatic play_program_case(int seq_offset);
    int seq_pc;
    int setup;

    if (step_count == 0)
      fail({"case ", case_name, " has no program.memh"});
    configure();
    halt_idle("halt before the program steps");

    // Load and start the program before the first burst, then take the rest as the case plays
    seq_pc = 0;
    run_cycle = 0;
    setup = 1;
    while (setup < step_count && int'(case_steps[setup][63:60]) != STEP_RUN)
      setup++;
    run_steps(1, setup, seq_pc);
    note($sformatf("program of case %s loaded and started", case_name));
    u_records.ready_percent = 100;
    u_records.expect_case(seq_offset);
    fork
      u_stimulus.play();
      run_steps(setup + 1, step_count, seq_pc);
    join
    note($sformatf("program steps of case %s done", case_name));
    finish_case(seq_offset);
  endtask

  // The case's program steps, then those of +next_case with cleared seeds and counters
  task automatic test_program();
    string next_case;
    logic [31:0] sequence_number;

    play_program_case(0);
    if ($value$plusargs("next_case=%s", next_case)) begin
      u_apb.read(ADDR_SEQ_NUMBER, sequence_number);
      u_apb.write(ADDR_COMMAND, COMMAND_SEED_CLEAR | COMMAND_COUNTER_CLEAR);
      load_case(next_case, 1'b0);
      play_program_case(int'(sequence_number));
    end
  endtask

  function automatic int record_index_of(int burst);
    for (int index = 0; index < record_count; index++)
      if (record_burst[index] == burst)
        return index;
    return -1;
  endfunction

  // Core reset in mid-traffic and what it clears, then a scan shift
  task automatic test_core_reset();
    int burst;
    logic [31:0] data;
    logic [31:0] probe;
    logic error;
    logic probe_error;
    bit aborted;
    longint rise;
    int refused;

    configure();
    refused = 0;
    burst = burst_count > 1 ? 1 : 0;
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      begin
        while (burst_last_cycle[burst] == 0)
          @(negedge clk_core);
        wait_core_cycles($urandom_range(1800, 200));

        // Reset with a read in flight, traffic going on
        fork
          u_apb.access(1'b0, ADDR_STATUS, '0, data, error, aborted);
          begin
            #($urandom_range(60000) / 1000.0);
            u_records.mode = RECORDS_NONE;
            rst_core_n = 1'b0;
            note("core reset asserted in mid-traffic");
          end
        join
        u_stimulus.abort = 1'b1;
      end
    join

    // Accesses and traffic while the reset is held
    fork
      begin
        wait_core_cycles(60);
        u_apb.read_refused(ADDR_ID, "ID during core reset");
        u_apb.write_refused(ADDR_SYNC_LO, 32'h1234_5678, "SYNC_LO during core reset");
        u_apb.read_refused(ADDR_STATUS, "STATUS during core reset");
      end
      begin
        u_stimulus.send_word(24'hABCD04);
        wait_core_cycles(100);
        u_stimulus.send_burst(70);
      end
    join
    wait_core_cycles(100);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rise = cycle + 1;

    // Writes back to back from the first cycle after the reset until one is taken, and
    // traffic in the release sequence
    fork
      begin
        probe_error = 1'b1;
        for (int attempt = 0; attempt < 20 && probe_error; attempt++) begin
          probe = $urandom();
          u_apb.access(1'b1, ADDR_PRE_DATA_LO, probe, data, probe_error, aborted);
          if (probe_error)
            refused++;
        end
      end
      begin
        wait_core_cycles(20);
        u_stimulus.send_word(24'hABCD05);
        wait_core_cycles(4);
        u_stimulus.send_burst(70);
      end
    join
    if (probe_error)
      fail("no APB write was taken in 20 tries after the core reset");
    note($sformatf("first write after the reset taken after %0d refused", refused));
    wait_core_ready();
    check_cleared(probe, '0);

    // Nothing sent during the reset or its release sequence was taken
    wait_until_cycle(rise + L_MAX + 200);
    for (int index = 0; index < COUNTER_COUNT; index++)
      u_apb.read_check(counter_address(index), '0,
                       {counter_name(index), " after traffic during the reset"});

    // Scrambled by a scan shift, then reset: the dividers must come out aligned
    scan_shift();

    // The block works again from a new configuration, with seeds cleared
    configure();
    play_case(0);

    // Each data port in the first cycle after each reset
    release_input_checks();
    ready_after_reset_checks();
  endtask

  // One presetn trial: cut a write or read in a given cycle
  task automatic apb_cut_trial(bit write, int cut_cycle, int bin, inout logic [31:0] shadow,
                               inout int done_count);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit aborted;

    value = $urandom();
    wait_phase(bin);
    fork
      u_apb.access(write, write ? ADDR_PRE_DATA_LO : ADDR_ID, value, data, error, aborted);
      begin
        repeat (cut_cycle) @(posedge pclk);
        #(PCLK_PERIOD_NS * 0.6);
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
        presetn = 1'b1;
      end
    join

    // Done whole or not at all, and the next access gets its own data
    u_apb.read(ADDR_PRE_DATA_LO, data);
    if (write) begin
      if (data !== shadow && data !== value)
        fail($sformatf("presetn in cycle %0d of a write: PRE_DATA_LO reads %h, old %h, written %h",
                       cut_cycle, data, shadow, value));
      if (data === value && data !== shadow)
        done_count++;
      shadow = data;
    end else if (data !== shadow) begin
      fail($sformatf("presetn in cycle %0d of a read of ID: PRE_DATA_LO then reads %h, not %h",
                     cut_cycle, data, shadow));
    end
  endtask

  // presetn alone in mid-traffic, and in each cycle of a transfer at each phase
  task automatic apb_reset_checks();
    logic [31:0] data;
    logic [31:0] shadow;
    logic [31:0] probe;
    logic error;
    bit aborted;
    int longest;
    int done_count;
    int trials;

    // Reset with a read in flight
    wait_core_cycles(3000);
    fork
      u_apb.access(1'b0, ADDR_STATUS, '0, data, error, aborted);
      apb_reset($urandom_range(12, APB_RESET_CYCLES));
    join
    note("presetn pulsed in mid-traffic");

    // Access in the first cycle after the release
    probe = $urandom();
    u_apb.write(ADDR_PRE_DATA_LO, probe);
    u_apb.read_check(ADDR_PRE_DATA_LO, probe, "write in the first cycle after presetn");
    check_config_kept("configuration after presetn");

    // Length of an undisturbed access
    longest = 0;
    for (int index = 0; index < 8; index++) begin
      u_apb.read(ADDR_PRE_DATA_LO, data);
      if (u_apb.last_cycles > longest)
        longest = u_apb.last_cycles;
    end
    shadow = probe;
    done_count = 0;
    trials = 0;
    for (int write = 1; write >= 0; write--)
      for (int cut = 0; cut <= longest + 1; cut++)
        for (int bin = 0; bin < phase_bins; bin++) begin
          apb_cut_trial(write[0], cut, bin, shadow, done_count);
          trials++;
          if (trials % 16 == 0)
            check_config_kept("configuration during the presetn sweep");
        end
    note($sformatf("presetn sweep: %0d trials over %0d cycles and %0d phases", trials,
                   longest + 2, phase_bins));
    note($sformatf("presetn sweep: %0d of the cut writes were done whole", done_count));
    check_config_kept("configuration after the presetn sweep");
  endtask

  // One core reset trial: a minimum-length core reset in a given cycle of an access
  task automatic core_cut_trial(bit write, int cut_cycle, int bin, int probe_delay,
                                inout int error_count);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] probe;
    logic error;
    logic probe_error;
    bit aborted;

    value = $urandom() | 32'h1;
    wait_phase(bin);
    fork
      u_apb.access(write, write ? ADDR_PRE_DATA_LO : ADDR_ID, value, data, error, aborted);
      begin
        repeat (cut_cycle) @(posedge pclk);
        #(PCLK_PERIOD_NS * $urandom_range(950, 50) / 1000.0);
        rst_core_n = 1'b0;
        #(core_clock_ns * CORE_RESET_CYCLES);
        rst_core_n = 1'b1;
      end
    join
    if (error)
      error_count++;
    if (!write && !error && data !== ID_VALUE)
      fail($sformatf("core reset in cycle %0d of a read: ID read as %h", cut_cycle, data));

    // A probe write some cycles after the release, then everything must read as cleared
    repeat (probe_delay) @(posedge pclk);
    probe = $urandom() | 32'h1;
    u_apb.access(1'b1, ADDR_PRE_ADDR, probe, data, probe_error, aborted);
    wait_core_ready();
    u_apb.read_check(ADDR_PRE_DATA_LO, '0,
                     $sformatf("core reset in cycle %0d of a %s", cut_cycle,
                               write ? "write" : "read"));
    u_apb.read_check(ADDR_PRE_ADDR, probe_error ? '0 : probe & 32'h7F,
                     $sformatf("write %0d cycles after a core reset, apb_pslverr %b",
                               probe_delay, probe_error));
    u_apb.write(ADDR_PRE_ADDR, '0);
  endtask

  // Minimum core resets from mid-traffic, alone and with presetn, and the core reset sweep
  task automatic test_reset_sweep();
    int longest;
    int error_count;
    int trials;
    logic [31:0] data;

    configure();

    // Core reset alone at minimum length, with records checked up to it
    u_records.expect_case(0);
    fork
      u_stimulus.play();
      begin
        while (burst_last_cycle[0] == 0)
          @(negedge clk_core);
        wait_core_cycles($urandom_range(2000, 100));
        u_records.mode = RECORDS_NONE;
        u_stimulus.abort = 1'b1;
        core_reset(CORE_RESET_CYCLES);
      end
    join
    wait_core_ready();
    check_cleared('0, '0);
    note("minimum core reset in mid-traffic ok");

    // Both together at minimum length, with random offsets between them
    for (int index = 0; index < 4; index++) begin
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          #($urandom_range(20000) / 1000.0);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      wait_core_ready();
      u_apb.read_check(ADDR_ID, ID_VALUE, "ID after both resets");
    end
    note("both resets together at minimum length ok");

    // Core reset in each cycle of a write and a read, at each phase
    longest = 0;
    for (int index = 0; index < 8; index++) begin
      u_apb.read(ADDR_ID, data);
      if (u_apb.last_cycles > longest)
        longest = u_apb.last_cycles;
    end
    error_count = 0;
    trials = 0;
    for (int write = 1; write >= 0; write--)
      for (int cut = 0; cut <= longest + 1; cut++)
        for (int bin = 0; bin < phase_bins; bin++) begin
          core_cut_trial(write[0], cut, bin, trials % 8, error_count);
          trials++;
        end
    note($sformatf("core reset sweep: %0d trials over %0d cycles and %0d phases", trials,
                   longest + 2, phase_bins));
    note($sformatf("core reset sweep: %0d of the cut accesses ended with apb_pslverr",
                   error_count));

    // The core-in-reset flag and the bridge in each cycle, both resets together, presetn alone
    flag_checks();
    core_step_checks(longest);
    both_resets_checks();
    apb_first_cycle_checks();

    // The block works after all of them
    check_cleared('0, '0);
    configure();
    play_case(0);
  endtask

  // Reset edges at minimum length
  localparam int RELEASE_INPUT_CYCLES = 56;
  localparam int RELEASE_FIRST_MIN = 35;
  localparam int HELD_EDGES = 33;
  localparam int FLAG_FIRST_CYCLE = -2;
  localparam int FLAG_LAST_CYCLE = 10;
  localparam int FLAG_BINS = 4;
  localparam int BOTH_FIRST_OFFSET = -6;
  localparam int BOTH_LAST_OFFSET = 8;

  // Minimum core reset at a random point of a cycle, giving the first edge after it
  task automatic minimum_core_reset(output longint first_edge);
    @(posedge clk_core);
    #(core_clock_ns * $urandom_range(950, 50) / 1000.0);
    rst_core_n = 1'b0;
    #(core_clock_ns * CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    first_edge = cycle + 1;
  endtask

  // Minimum presetn ending 0.1 ns after a clk_core edge, giving the first edge after it
  task automatic minimum_apb_reset_on_core_edge(output longint first_edge);
    real lead_ns;
    int edges;
    @(posedge clk_core);
    edges = int'($ceil(PCLK_PERIOD_NS * APB_RESET_CYCLES / core_clock_ns)) + 1;
    lead_ns = core_clock_ns * edges - PCLK_PERIOD_NS * APB_RESET_CYCLES + 0.1;
    #(lead_ns);
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
    presetn = 1'b1;
    first_edge = cycle + 1;
  endtask

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic bit times_differ(real first_ns, real second_ns);
    return first_ns - second_ns > 0.01 || second_ns - first_ns > 0.01;
  endfunction

  task automatic wait_core_answers(string what);
    u_apb.poll(ADDR_ID, '1, ID_VALUE, 60, what);
  endtask

  task automatic wait_record_waiting(string what);
    longint deadline;
    deadline = cycle + 3000;
    while (est_valid !== 1'b1 && cycle < deadline)
      @(negedge clk_core);
    if (est_valid !== 1'b1)
      fail({what, ": no record reached the port"});
  endtask

  // Drive a schedule word or a one-cycle burst start that a given clk_core edge samples
  task automatic drive_at_edge(longint sample_edge, bit word, logic [23:0] value);
    if (cycle + 1 > sample_edge)
      fail($sformatf("clk_core edge %0d has passed", sample_edge));
    wait_until_cycle(sample_edge);
    if (word) begin
      u_stimulus.sched_valid = 1'b1;
      u_stimulus.sched_data = value;
    end else begin
      u_stimulus.smp_valid = 1'b1;
      u_stimulus.smp_start = 1'b1;
    end
    @(posedge clk_core);
    @(negedge clk_core);
    u_stimulus.sched_valid = 1'b0;
    u_stimulus.smp_valid = 1'b0;
    u_stimulus.smp_start = 1'b0;
  endtask

  // One input in clk_core cycle 'offset' after a minimum core reset: taken or ignored. A taken
  // burst start adds to SEQ_NUMBER and, with no word, to DROP_NO_WORD. A taken word pairs with a
  // burst that starts well after the release.
  task automatic release_input_trial(bit word, int offset, output bit taken);
    longint first_edge;
    longint start_edge;
    logic [31:0] sequence_number;
    logic [31:0] no_word;
    string port;
    string what;

    port = word ? "schedule word" : "burst start";
    what = $sformatf("%s in cycle %0d after a core reset", port, offset);
    minimum_core_reset(first_edge);
    if (word) begin
      drive_at_edge(first_edge + offset - 1, 1'b1, 24'($urandom()));
      start_edge = first_edge + offset - 1 + 24;
      if (start_edge < first_edge + 80)
        start_edge = first_edge + 80;
      drive_at_edge(start_edge, 1'b0, '0);
    end else begin
      drive_at_edge(first_edge + offset - 1, 1'b0, '0);
    end
    wait_core_answers(what);
    u_apb.read(ADDR_SEQ_NUMBER, sequence_number);
    u_apb.read(counter_address(2), no_word);
    if (word) begin
      taken = no_word == 32'd0;
      if (sequence_number !== 32'd1 || no_word > 32'd1)
        fail($sformatf("%s: SEQ_NUMBER %0d and DROP_NO_WORD %0d, expected 1 and 0 or 1", what,
                       sequence_number, no_word));
    end else begin
      taken = sequence_number == 32'd1;
      if (sequence_number > 32'd1 || no_word !== sequence_number)
        fail($sformatf("%s: SEQ_NUMBER %0d and DROP_NO_WORD %0d, expected both 0 or both 1",
                       what, sequence_number, no_word));
    end
  endtask

  // smp_ and sched_ in each cycle after a minimum core reset: ignored until the domains leave
  // reset, at least two synchronizer cycles and 8 clk_qtr cycles and at most 48 cycles after
  // rst_core_n rises, and taken from the next cycle on
  task automatic release_input_checks();
    bit taken;
    int first_taken [2];
    string port;

    u_records.mode = RECORDS_NONE;
    u_records.ready_percent = 100;
    for (int word = 0; word < 2; word++) begin
      port = word ? "schedule word" : "burst start";
      first_taken[word] = -1;
      for (int offset = 1; offset <= RELEASE_INPUT_CYCLES; offset++) begin
        release_input_trial(word[0], offset, taken);
        if (taken && first_taken[word] < 0)
          first_taken[word] = offset;
        else if (!taken && first_taken[word] >= 0)
          fail($sformatf("%s in cycle %0d after a core reset ignored, one in cycle %0d taken",
                         port, offset, first_taken[word]));
      end
      note($sformatf("%s after a minimum core reset: ignored up to cycle %0d, taken from cycle %0d",
                     port, first_taken[word] - 1, first_taken[word]));
    end
    if (first_taken[0] != first_taken[1])
      fail($sformatf("burst starts are taken from cycle %0d and words from cycle %0d",
                     first_taken[0], first_taken[1]));
    if (first_taken[0] < RELEASE_FIRST_MIN || first_taken[0] > RELEASE_CYCLES + 1)
      fail($sformatf("inputs taken from cycle %0d after rst_core_n rises, expected %0d to %0d",
                     first_taken[0], RELEASE_FIRST_MIN, RELEASE_CYCLES + 1));
  endtask

  // Judge an access around a core reset from the times of its first cycle and of the reset
  // An access in the first cycles after presetn is started late by the slave, so the rules on
  // the length of a refused access are left out for it.
  task automatic judge_access(bit write, bit after_presetn, logic [31:0] value, logic [31:0] data,
                              logic error, real first_ns, real fall_ns, real rise_ns, string what,
                              inout int outcomes [3]);
    logic [31:0] stored;
    bit held;
    bit settled;

    held = first_ns - fall_ns >= PCLK_PERIOD_NS * 4
           && first_ns < rise_ns + core_clock_ns * HELD_EDGES;
    settled = first_ns >= rise_ns + u_apb.core_release_ns();
    if (error && u_apb.last_cycles == 1)
      outcomes[0]++;
    else if (error)
      outcomes[1]++;
    else
      outcomes[2]++;
    if (held && !after_presetn && !(error && u_apb.last_cycles == 1))
      fail($sformatf("%s: the core is held, but the access took %0d cycles with apb_pslverr %b",
                     what, u_apb.last_cycles, error));
    if (error && !after_presetn && u_apb.last_cycles > 1
        && first_ns - fall_ns >= PCLK_PERIOD_NS * 4)
      fail($sformatf("%s: cut after %0d cycles, though it started after the reset was seen", what,
                     u_apb.last_cycles));
    if (settled && error)
      fail($sformatf("%s: refused although the core left reset before it", what));
    if (!write && !error && data !== ID_VALUE)
      fail($sformatf("%s: ID read as %h", what, data));

    // A write that started after the fall and was not refused acted after the release
    wait_core_answers(what);
    if (write) begin
      u_apb.read(ADDR_PRE_DATA_LO, stored);
      if (stored !== (!error && first_ns > fall_ns ? value : '0))
        fail($sformatf("%s: PRE_DATA_LO reads %h, written %h, apb_pslverr %b", what, stored,
                       value, error));
      if (stored !== '0)
        u_apb.write(ADDR_PRE_DATA_LO, '0);
    end
  endtask

  // An access whose first cycle is pclk cycle 'start' from the one in which a minimum core reset
  // falls, for the core-in-reset flag in each of its pclk cycles
  task automatic flag_trial(bit write, int start, int bin, inout int outcomes [3]);
    real base_ns;
    real fall_ns;
    real first_ns;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit aborted;

    value = $urandom() | 32'h1;
    @(posedge pclk);
    base_ns = $realtime;
    fall_ns = base_ns + PCLK_PERIOD_NS * (3.0 + (bin + 0.5) / FLAG_BINS);
    first_ns = base_ns + PCLK_PERIOD_NS * (3 + start);
    fork
      begin
        #(fall_ns - base_ns);
        rst_core_n = 1'b0;
        #(core_clock_ns * CORE_RESET_CYCLES);
        rst_core_n = 1'b1;
      end
      begin
        #(first_ns - base_ns - PCLK_PERIOD_NS + 1.0);
        u_apb.access(write, write ? ADDR_PRE_DATA_LO : ADDR_ID, value, data, error, aborted);
      end
    join
    if (times_differ(u_apb.last_start_ns + PCLK_PERIOD_NS / 2, first_ns))
      fail($sformatf("flag trial: the access started at %0.3f ns, not %0.3f",
                     u_apb.last_start_ns + PCLK_PERIOD_NS / 2, first_ns));
    judge_access(write, 1'b0, value, data, error, first_ns, fall_ns,
                 fall_ns + core_clock_ns * CORE_RESET_CYCLES,
                 $sformatf("%s starting in pclk cycle %0d of a core reset, phase %0d",
                           access_kind(write), start, bin), outcomes);
  endtask

  task automatic flag_checks();
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int write = 1; write >= 0; write--)
      for (int start = FLAG_FIRST_CYCLE; start <= FLAG_LAST_CYCLE; start++)
        for (int bin = 0; bin < FLAG_BINS; bin++)
          flag_trial(write[0], start, bin, outcomes);
    note({$sformatf("accesses from pclk cycle %0d to %0d of a minimum core reset: ",
                    FLAG_FIRST_CYCLE, FLAG_LAST_CYCLE),
          $sformatf("%0d refused at once, %0d cut, %0d done", outcomes[0], outcomes[1],
                    outcomes[2])});
  endtask

  // A minimum core reset 'step' clk_core cycles after an access's setup, then an access at once
  task automatic core_step_trial(bit write, int step, inout int error_count);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] probe;
    logic error;
    logic probe_error;
    bit aborted;
    string what;

    what = $sformatf("core reset %0d clk_core cycles into a %s", step, access_kind(write));
    value = $urandom() | 32'h1;
    @(posedge pclk);
    #(1.0);
    fork
      u_apb.access(write, write ? ADDR_PRE_DATA_LO : ADDR_ID, value, data, error, aborted);
      begin
        #(PCLK_PERIOD_NS / 2 - 1.0 + core_clock_ns * (step + 0.5));
        rst_core_n = 1'b0;
        #(core_clock_ns * CORE_RESET_CYCLES);
        rst_core_n = 1'b1;
      end
    join
    if (error)
      error_count++;
    if (!write && !error && data !== ID_VALUE)
      fail($sformatf("%s: ID read as %h", what, data));

    // The next access must not take a stale acknowledge
    probe = $urandom() | 32'h1;
    u_apb.access(1'b1, ADDR_PRE_ADDR, probe, data, probe_error, aborted);
    wait_core_answers(what);
    u_apb.read_check(ADDR_PRE_DATA_LO, '0, what);
    u_apb.read_check(ADDR_PRE_ADDR, probe_error ? '0 : probe & 32'h7F,
                     $sformatf("%s: write right after it, apb_pslverr %b", what, probe_error));
    u_apb.write(ADDR_PRE_ADDR, '0);
  endtask

  task automatic core_step_checks(int longest);
    int steps;
    int error_count;
    steps = int'($ceil(PCLK_PERIOD_NS * (longest + 1) / core_clock_ns)) + 4;
    error_count = 0;
    for (int write = 1; write >= 0; write--)
      for (int step = 0; step <= steps; step++)
        core_step_trial(write[0], step, error_count);
    note($sformatf("core reset in each of %0d clk_core cycles of a write and a read: %0d refused",
                   steps + 1, error_count));
  endtask

  // Both resets at minimum length, presetn falling 'offset' pclk cycles after rst_core_n, and an
  // access in the first pclk cycle after presetn
  task automatic both_resets_trial(int offset, inout int outcomes [3]);
    real base_ns;
    real fall_ns;
    real apb_fall_ns;
    real first_ns;
    logic [31:0] marker;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit aborted;
    string what;

    what = $sformatf("presetn %0d pclk cycles after rst_core_n", offset);
    marker = $urandom() | 32'h1;
    value = $urandom() | 32'h1;
    u_apb.write(ADDR_SYNC_LO, marker);
    u_apb.write(ADDR_PRE_ADDR, 32'h55);
    @(posedge pclk);
    base_ns = $realtime;
    fall_ns = base_ns + PCLK_PERIOD_NS * (8.0 + $urandom_range(950, 50) / 1000.0);
    apb_fall_ns = base_ns + PCLK_PERIOD_NS * (8 + offset) + 1.0;
    first_ns = apb_fall_ns - 1.0 + PCLK_PERIOD_NS * (APB_RESET_CYCLES + 1);
    fork
      begin
        #(fall_ns - base_ns);
        rst_core_n = 1'b0;
        #(core_clock_ns * CORE_RESET_CYCLES);
        rst_core_n = 1'b1;
      end
      begin
        #(apb_fall_ns - base_ns);
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
        presetn = 1'b1;
        u_apb.access(1'b1, ADDR_PRE_DATA_LO, value, data, error, aborted);
      end
    join
    if (aborted || times_differ(u_apb.last_start_ns + PCLK_PERIOD_NS / 2, first_ns))
      fail($sformatf("%s: the access started at %0.3f ns, not %0.3f", what,
                     u_apb.last_start_ns + PCLK_PERIOD_NS / 2, first_ns));
    judge_access(1'b1, 1'b1, value, data, error, first_ns, fall_ns,
                 fall_ns + core_clock_ns * CORE_RESET_CYCLES, what, outcomes);
    u_apb.read_check(ADDR_STATUS, STATUS_AFTER_RESET, what);
    u_apb.read_check(ADDR_SYNC_LO, '0, what);
    u_apb.read_check(ADDR_PRE_ADDR, '0, what);
  endtask

  task automatic both_resets_checks();
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int offset = BOTH_FIRST_OFFSET; offset <= BOTH_LAST_OFFSET; offset++)
      both_resets_trial(offset, outcomes);
    note({$sformatf("both resets at minimum length, presetn %0d to %0d pclk cycles after ",
                    BOTH_FIRST_OFFSET, BOTH_LAST_OFFSET),
          $sformatf("rst_core_n: %0d refused, %0d done", outcomes[0] + outcomes[1], outcomes[2])});
  endtask

  // presetn alone at minimum length, with an access in the first pclk cycle after it
  task automatic apb_first_cycle_checks();
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit aborted;
    real rise_ns;
    for (int bin = 0; bin < 8; bin++) begin
      value = $urandom();
      wait_phase(bin % phase_bins);
      #(1.0);
      presetn = 1'b0;
      #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
      presetn = 1'b1;
      rise_ns = $realtime;
      u_apb.access(1'b1, ADDR_PRE_DATA_LO, value, data, error, aborted);
      if (aborted || error)
        fail("write in the first pclk cycle after presetn ended with apb_pslverr");
      if (times_differ(u_apb.last_start_ns, rise_ns + PCLK_PERIOD_NS / 2 - 1.0))
        fail("write after presetn did not start in the first pclk cycle");
      u_apb.read_check(ADDR_PRE_DATA_LO, value, "write in the first pclk cycle after presetn");
    end
    u_apb.write(ADDR_PRE_DATA_LO, '0);
    note("writes in the first pclk cycle after a minimum presetn ok");
  endtask

  // est_ready, a schedule word and a burst start in the first clk_core cycle after each reset,
  // with records from the short program
  task automatic ready_after_reset_checks();
    longint first_edge;
    int taken_before;
    logic [23:0] word;

    u_records.mode = RECORDS_NONE;
    minimum_core_reset(first_edge);
    wait_core_answers("ID after a minimum core reset");
    configure_short();
    u_records.expect_direct();
    short_sequence = 0;
    foreach (short_counts[index])
      short_counts[index] = 0;
    build_shifted(0, 0);

    // presetn alone: a waiting record taken by est_ready in the first cycle after it
    u_records.ready_percent = 0;
    short_burst(OUTCOME_RECORD);
    wait_record_waiting("record before presetn");
    wait_core_cycles(10);
    taken_before = u_records.expected_index;
    minimum_apb_reset_on_core_edge(first_edge);
    u_records.ready_percent = 100;
    @(posedge clk_core);
    @(negedge clk_core);
    if (u_records.expected_index != taken_before + 1)
      fail("the record waiting at presetn was not taken in the first cycle after it");

    // A schedule word in the first cycle after presetn
    word = 24'($urandom());
    minimum_apb_reset_on_core_edge(first_edge);
    drive_at_edge(first_edge, 1'b1, word);
    predict(word, OUTCOME_RECORD);
    wait_core_cycles(20);
    u_stimulus.send_custom(64, 1'b0);

    // A burst start in the first cycle after presetn
    word = 24'($urandom());
    wait_core_cycles(200);
    u_stimulus.send_word(word);
    wait_core_cycles(20);
    predict(word, OUTCOME_RECORD);
    minimum_apb_reset_on_core_edge(first_edge);
    @(negedge clk_core);
    u_stimulus.send_custom(64, 1'b1);
    wait_direct_records("records after presetn");
    check_config_kept("configuration after presetn");
    note("est_ready, a word and a burst start in the first cycle after presetn taken");

    // est_ready 1 from a minimum core reset's fifth cycle on. With +record_through_reset a record
    // waits at the port as the reset falls, and must be dropped whole with nothing leaving.
    if ($test$plusargs("record_through_reset")) begin
      u_records.ready_percent = 0;
      short_burst(OUTCOME_RECORD);
      wait_record_waiting("record before a core reset");
      wait_core_cycles(10);
    end

    // The checker counts a record that is still valid in the reset's first cycles as new, so
    // records are ignored until est_valid has fallen; est_valid itself is checked throughout.
    u_records.ready_percent = 0;
    u_records.mode = RECORDS_IGNORE;
    @(posedge clk_core);
    #(core_clock_ns * 0.3);
    rst_core_n = 1'b0;
    #(core_clock_ns * 4);
    u_records.mode = RECORDS_NONE;
    u_records.ready_percent = 100;
    #(core_clock_ns * (CORE_RESET_CYCLES - 4));
    rst_core_n = 1'b1;
    wait_core_answers("ID after a core reset with est_ready 1");
    wait_core_cycles(200);
    note("est_ready 1 through a core reset and the first cycle after it, nothing left the port");

    // The first record after the reset leaves once
    configure_short();
    u_records.expect_direct();
    short_sequence = 0;
    short_burst(OUTCOME_RECORD);
    wait_direct_records("record after a core reset");
    note("first record after a core reset taken once");
  endtask

  // Scan shift, then both resets at minimum length
  task automatic scan_shift();
    logic [31:0] probe;

    u_records.mode = RECORDS_IGNORE;
    u_records.armed = 1'b0;

    // Test mode with scan_en 0 runs the divided-clock logic on clk_core, APB target included
    @(negedge clk_core);
    test_mode = 1'b1;
    core_clock_ns = SHIFT_PERIOD_NS;
    probe = $urandom();
    u_apb.read_check(ADDR_ID, ID_VALUE, "ID in test mode");
    u_apb.write(ADDR_SYNC_LO, probe);
    u_apb.read_check(ADDR_SYNC_LO, probe, "SYNC_LO written in test mode");
    note("APB accesses in test mode with scan_en 0 ok");

    // Shift at 100 MHz with the dividers bypassed
    u_apb.monitor_enable = 1'b0;
    @(negedge clk_core);
    scan_en = 1'b1;
    for (int index = 0; index < SHIFT_CYCLES; index++) begin
      @(negedge clk_core);
      scan_in = 16'($urandom());
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk_core);
    test_mode = 1'b0;
    core_clock_ns = core_period_ns;
    note($sformatf("shifted %0d cycles in test mode", SHIFT_CYCLES));

    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
    join
    u_apb.monitor_enable = 1'b1;
    wait_core_cycles(RELEASE_CYCLES + 4);
    u_records.mode = RECORDS_NONE;
    u_records.armed = 1'b1;
    wait_core_ready();
    check_cleared('0, '0);
  endtask

  // Short program: records that the bench predicts, so that many bursts fit in one run
  int short_sequence;
  int short_counts [COUNTER_COUNT];

  task automatic configure_short();
    u_apb.read_check(ADDR_ID, ID_VALUE, "ID");
    u_apb.write(ADDR_SYNC_LO, case_config[0][31:0]);
    u_apb.write(ADDR_SYNC_HI, case_config[0][63:32]);
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    u_apb.write(ADDR_UCODE_ADDR, '0);
    for (int address = 0; address < SHORT_PROGRAM_LENGTH; address++) begin
      u_apb.write(ADDR_UCODE_LO, SHORT_PROGRAM[address][31:0]);
      u_apb.write(ADDR_UCODE_HI, {16'b0, SHORT_PROGRAM[address][47:32]});
    end
    u_apb.write(ADDR_UCODE_ADDR, '0);
    u_apb.read_check(ADDR_UCODE_LO, SHORT_PROGRAM[0][31:0], "short program word 0");
    u_apb.write(ADDR_SEQ_PC, '0);
    u_apb.write(ADDR_CTRL, 32'h1);
    u_apb.poll(ADDR_STATUS, 32'h1, 32'h0, 4, "sequencer start");
    note("configured with the short program");
  endtask

  // Predict one burst start: a record with the default estimate, or a drop
  function automatic void predict(logic [23:0] word, int outcome);
    if (outcome == OUTCOME_RECORD) begin
      u_records.push_direct({word[23:8], 8'(short_sequence), word[7:6], word[5:0],
                             DEFAULT_ESTIMATE});
      short_counts[0]++;
    end else begin
      short_counts[outcome == OUTCOME_OVERRUN ? 1 : outcome == OUTCOME_NO_WORD ? 2
                   : outcome == OUTCOME_NO_SYNC ? 3 : 4]++;
    end
    short_sequence++;
  endfunction

  // Send custom_words with a word of its own
  task automatic short_burst(int outcome);
    logic [23:0] word;
    word = 24'($urandom());
    u_stimulus.send_word(word);
    wait_core_cycles(20);
    predict(word, outcome);
    u_stimulus.send_custom(64, 1'b0);
    wait_core_cycles(60);
  endtask

  task automatic wait_direct_records(string what);
    longint deadline;
    deadline = cycle + 5000;
    while (u_records.expected_index < u_records.direct_count && cycle < deadline)
      @(negedge clk_core);
    if (u_records.expected_index < u_records.direct_count)
      fail($sformatf("%s: %0d of %0d records", what, u_records.expected_index,
                     u_records.direct_count));
  endtask

  // Build a case burst whose peak reaches the threshold, or random samples that stay under it
  task automatic build_edge(bit found, int burst, int threshold);
    int peak;
    int position;
    if (found) begin
      build_shifted(burst, 0);
      return;
    end
    for (int attempt = 0; attempt < 100; attempt++) begin
      build_random();
      custom_peak(case_config[0], peak, position);
      if (peak < threshold)
        return;
    end
    fail($sformatf("no random burst peaked under %0d in 100 tries", threshold));
  endtask

  // A start on the 64th valid cycle of a burst or just after it, while a ready burst holds the
  // other half: the start takes a half that the short or no-sync burst frees, else overruns
  task automatic capture_edge_checks();
    int peak;
    int position;
    int threshold;
    int best;
    int second;
    int found_bursts [2];
    int outcome_second;
    int outcome_third;
    logic [23:0] words [3];

    // The two strongest bursts of the case set the threshold
    found_bursts = '{0, 0};
    best = -1;
    second = -1;
    for (int burst = 0; burst < burst_count; burst++) begin
      build_shifted(burst, 0);
      custom_peak(case_config[0], peak, position);
      if (peak > best) begin
        second = best;
        found_bursts[1] = found_bursts[0];
        best = peak;
        found_bursts[0] = burst;
      end else if (peak > second) begin
        second = peak;
        found_bursts[1] = burst;
      end
    end
    threshold = second >= 0 ? second : best;
    u_apb.write(ADDR_SYNC_THRESHOLD, 32'(threshold));
    note($sformatf("capture edges: threshold %0d from bursts %0d and %0d", threshold,
                   found_bursts[0], found_bursts[1]));

    for (int kind = 0; kind < 6; kind++)
      for (int gap = 0; gap < 2; gap++) begin
        bit second_found;
        bit short_second;
        bit third_word;

        // kind: second burst found or not, 63 or 64 valid cycles, third burst with a word or not
        second_found = kind % 2;
        short_second = kind / 2 == 1;
        third_word = kind / 2 != 2;
        if (short_second)
          outcome_second = OUTCOME_SHORT;
        else
          outcome_second = second_found ? OUTCOME_RECORD : OUTCOME_NO_SYNC;
        if (!third_word)
          outcome_third = OUTCOME_NO_WORD;
        else
          outcome_third = outcome_second == OUTCOME_RECORD ? OUTCOME_OVERRUN : OUTCOME_RECORD;

        // A ready burst held in half A
        halt_idle("halt for a capture edge");
        foreach (words[index])
          words[index] = 24'($urandom());
        build_edge(1'b1, found_bursts[0], threshold);
        u_stimulus.send_word(words[0]);
        wait_core_cycles(20);
        predict(words[0], OUTCOME_RECORD);
        u_stimulus.send_custom(64, 1'b0);
        wait_core_cycles(100);

        // The second burst in half B, the third starting as it ends, its word sent after the
        // second start
        u_stimulus.send_word(words[1]);
        wait_core_cycles(20);
        predict(words[1], outcome_second);
        build_edge(second_found, found_bursts[1], threshold);
        fork
          u_stimulus.send_custom(short_second ? 63 : 64, 1'b0);
          if (third_word) begin
            wait_core_cycles(20);
            u_stimulus.send_word(words[2]);
          end
        join
        predict(third_word ? words[2] : '0, outcome_third);
        build_edge(1'b1, found_bursts[0], threshold);
        wait_core_cycles(gap);
        u_stimulus.send_custom(64, 1'b1);
        wait_core_cycles(100);

        u_apb.write(ADDR_CTRL, 32'h1);
        wait_direct_records($sformatf("capture edge %0d, gap %0d", kind, gap));
        wait_core_cycles(100);
      end
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    note("starts at the end of a capture with the other half held ok");
  endtask

  // EMIT with the record register full is ignored: with est_ready held, the port and the
  // record register take two records and the later EMITs change nothing
  task automatic emit_full_checks();
    logic [23:0] word;
    logic [31:0] done_before;
    logic [31:0] done_after;

    halt_idle("halt before the EMIT test");
    write_program_word(5'd2, '0);
    u_apb.write(ADDR_CTRL, 32'h1);
    u_apb.read(ADDR_BURSTS_DONE, done_before);
    u_records.ready_percent = 0;
    for (int burst = 0; burst < 4; burst++) begin
      word = 24'($urandom());
      build_shifted(burst % burst_count, 0);
      u_stimulus.send_word(word);
      wait_core_cycles(20);
      if (burst < 2)
        predict(word, OUTCOME_RECORD);
      else
        short_sequence++;
      u_stimulus.send_custom(64, 1'b0);
      wait_core_cycles(200);
    end
    wait_core_cycles(300);
    if (u_records.expected_index != u_records.direct_count - 2)
      fail("a record was taken while est_ready was 0");
    u_records.ready_percent = 100;
    wait_direct_records("records after EMIT into a full register");
    wait_core_cycles(500);
    u_apb.read(ADDR_BURSTS_DONE, done_after);
    if (done_after - done_before !== 32'd2)
      fail($sformatf("BURSTS_DONE rose by %0d for two records handed over",
                     done_after - done_before));
    note("EMIT into a full record register ignored");
  endtask

  // A sync word whose Y is its X turned by 90 degrees, received with X and Y both carrying that X
  // turned by whole quarters: each pair a, b then adds 32 through the real or the imaginary part
  // of C_ab, and M(p) peaks at 128. Over the four turns, each of the eight parts carries the 32
  // with either sign in every lane, so a single wrong term anywhere moves the peak off 128.
  task automatic quarter_turn_checks();
    logic [63:0] sync;
    int position;
    int found_at;
    int peak;
    int runner_up;
    int metrics [448];
    int attempts;

    attempts = 0;
    sync = quarter_sync(case_config[0]);
    u_apb.write(ADDR_SYNC_LO, sync[31:0]);
    u_apb.write(ADDR_SYNC_HI, sync[63:32]);
    for (int lane = 0; lane < 16; lane++)
      for (int quarter = 0; quarter < 4; quarter++) begin
        // Keep every other position at least 4 under the peak
        position = lane + 16 * $urandom_range(27);
        for (int attempt = 0; attempt < 20; attempt++) begin
          build_turned(sync, position, quarter, quarter + 1);
          custom_metrics(sync, metrics);
          attempts++;
          runner_up = 0;
          for (int p = 0; p < 448; p++)
            if (p != position && metrics[p] > runner_up)
              runner_up = metrics[p];
          if (runner_up <= 124)
            break;
        end
        custom_peak(sync, peak, found_at);
        if (peak != 128 || found_at != position || runner_up > 124)
          fail($sformatf("quarter turn %0d at %0d: peak %0d at %0d, next %0d", quarter,
                         position, peak, found_at, runner_up));

        u_apb.write(ADDR_SYNC_THRESHOLD, 32'(peak));
        short_burst(OUTCOME_RECORD);
        u_apb.write(ADDR_SYNC_THRESHOLD, 32'(peak + 2));
        short_burst(OUTCOME_NO_SYNC);
      end

    u_apb.write(ADDR_SYNC_LO, case_config[0][31:0]);
    u_apb.write(ADDR_SYNC_HI, case_config[0][63:32]);
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    note($sformatf("peaks of 128 from every part of C_ab found at 128, not at 130, %0d fills",
                   attempts));
  endtask

  // A sync word that fits only at positions 448 to 959, past the 28 groups that the correlator
  // tests, is not found. Valid pauses after the 62nd word, so that a decision taken from the
  // later groups would still reach the capture before its last word.
  task automatic late_sync_checks();
    logic [63:0] sync;
    logic [23:0] word;
    int position;
    int peak;
    int found_at;

    sync = quarter_sync(case_config[0]);
    u_apb.write(ADDR_SYNC_LO, sync[31:0]);
    u_apb.write(ADDR_SYNC_HI, sync[63:32]);
    u_apb.write(ADDR_SYNC_THRESHOLD, 32'd128);
    for (int trial = 0; trial < 4; trial++) begin
      position = 16 * $urandom_range(28, 58) + $urandom_range(15);
      for (int attempt = 0; attempt < 10; attempt++) begin
        build_turned(sync, position, trial, trial + 1);
        custom_peak(sync, peak, found_at);
        if (peak < 128)
          break;
      end
      if (peak >= 128)
        fail($sformatf("late sync at %0d: random symbols peak at %0d", position, peak));
      word = 24'($urandom());
      u_stimulus.send_word(word);
      wait_core_cycles(20);
      predict(word, OUTCOME_NO_SYNC);
      u_stimulus.send_paused(61, 12);
      wait_core_cycles(100);
    end

    u_apb.write(ADDR_SYNC_LO, case_config[0][31:0]);
    u_apb.write(ADDR_SYNC_HI, case_config[0][63:32]);
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    note("sync word past position 447 not found, with valid paused before the last word");
  endtask

  // A schedule word, or a burst of the custom words with its prediction, from a given port cycle
  task automatic word_at(longint port_cycle, logic [23:0] word);
    wait_until_cycle(port_cycle - 1);
    u_stimulus.send_word(word);
  endtask

  task automatic burst_at(longint port_cycle, logic [23:0] word, int outcome);
    wait_until_cycle(port_cycle - 1);
    predict(word, outcome);
    u_stimulus.send_custom(64, 1'b0);
  endtask

  task automatic test_short_program();
    int peak;
    int position;
    int shift;
    longint base;
    logic [23:0] words [9];
    logic [31:0] status;

    configure_short();
    u_records.expect_direct();
    short_sequence = 0;
    foreach (short_counts[index])
      short_counts[index] = 0;

    // Hold est_ready while four bursts complete: port, record register, taken and ready
    u_records.ready_percent = 0;
    for (int burst = 0; burst < 4; burst++) begin
      build_shifted(burst % burst_count, 0);
      custom_peak(case_config[0], peak, position);
      if (peak < int'(case_config[1][8:0]))
        fail($sformatf("burst %0d of case %s peaks at %0d, under the threshold", burst,
                       case_name, peak));
      short_burst(OUTCOME_RECORD);
    end
    wait_core_cycles(1000);
    u_apb.read(ADDR_STATUS, status);
    note($sformatf("four records held back, STATUS %h", status));
    if (u_records.expected_index != 0)
      fail("a record was taken while est_ready was 0");
    u_records.ready_percent = 100;
    wait_direct_records("records after the hold");

    // Threshold at the peak and just above it, the peak three times in each of the 16 lanes
    u_records.ready_percent = 40;
    for (int lane = 0; lane < 56; lane++) begin
      if (lane < 48) begin
        build_shifted(lane % burst_count, 0);
        custom_peak(case_config[0], peak, position);
        shift = (lane - position) & 15;
        if (position + shift > 447)
          shift -= 16;
        build_shifted(lane % burst_count, shift);
      end else begin
        build_random();
      end
      custom_peak(case_config[0], peak, position);
      u_apb.write(ADDR_SYNC_THRESHOLD, 32'(peak));
      short_burst(OUTCOME_RECORD);
      u_apb.write(ADDR_SYNC_THRESHOLD, 32'(peak + 2));
      short_burst(OUTCOME_NO_SYNC);
    end
    u_apb.write(ADDR_SYNC_THRESHOLD, case_config[1][31:0]);
    note("sync found at the threshold and not above it, in every lane");
    quarter_turn_checks();
    late_sync_checks();

    // Starts up to three cycles after the 63rd and the 64th valid cycle, the second word sent
    // after the first start
    build_shifted(0, 0);
    for (int gap = 0; gap < 4; gap++)
      for (int pair = 0; pair < 2; pair++) begin
        words[0] = 24'($urandom());
        words[1] = 24'($urandom());
        u_stimulus.send_word(words[0]);
        wait_core_cycles(20);
        predict(words[0], pair == 0 ? OUTCOME_SHORT : OUTCOME_RECORD);
        predict(words[1], OUTCOME_RECORD);
        fork
          begin
            u_stimulus.send_custom(63 + pair, 1'b0);
            wait_core_cycles(gap);
            u_stimulus.send_custom(64, 1'b1);
          end
          begin
            wait_core_cycles(20);
            u_stimulus.send_word(words[1]);
          end
        join
        wait_core_cycles(300);
      end
    note("starts right after a burst ok");
    capture_edge_checks();

    // Bursts with no word still take a sequence number: records at 128 and more, then a wrap
    for (int round = 0; round < 2; round++) begin
      while (short_sequence < 130 + 128 * round) begin
        predict('0, OUTCOME_NO_WORD);
        u_stimulus.send_burst(1);
        wait_core_cycles(3);
      end
      short_burst(OUTCOME_RECORD);
      short_burst(OUTCOME_RECORD);
    end
    wait_direct_records("records after the sequence wrap");

    // Schedule queue: a replaced word, a late word removed at its burst's start, a word sent in
    // a start cycle, an age-out in the cycle of a new word, and bursts at leads L_max and
    // L_max + 1. Four words are lost and three bursts find none.
    @(negedge clk_core);
    base = cycle + 10;
    foreach (words[index])
      words[index] = 24'($urandom());
    fork
      begin
        word_at(base, words[0]);
        word_at(base + 40, words[1]);
        word_at(base + 592, words[2]);
        word_at(base + 700, words[3]);
        word_at(base + 1200, words[4]);
        word_at(base + 1600, words[5]);
        word_at(base + 1600 + L_MAX, words[6]);
        word_at(base + 1710 + L_MAX, words[7]);
        word_at(base + 1720 + 2 * L_MAX, words[8]);
        short_counts[5] += 4;
      end
      begin
        burst_at(base + 300, words[1], OUTCOME_RECORD);
        burst_at(base + 600, '0, OUTCOME_NO_WORD);
        burst_at(base + 900, words[3], OUTCOME_RECORD);
        burst_at(base + 1200, '0, OUTCOME_NO_WORD);
        burst_at(base + 1500, words[4], OUTCOME_RECORD);
        burst_at(base + 1700 + L_MAX, words[6], OUTCOME_RECORD);
        burst_at(base + 1710 + 2 * L_MAX, words[7], OUTCOME_RECORD);
        burst_at(base + 1721 + 3 * L_MAX, '0, OUTCOME_NO_WORD);
      end
    join
    wait_direct_records("records of the queue test");
    note("schedule queue pairing ok");

    // Counters, once every loss has been counted
    wait_core_cycles(200);
    for (int index = 0; index < COUNTER_COUNT; index++)
      u_apb.read_check(counter_address(index),
                       index == COUNTER_COUNT - 1 ? 32'(short_sequence & 255)
                                                  : 32'(short_counts[index]),
                       counter_name(index));
    note($sformatf("%0d records and %0d burst starts as predicted", u_records.direct_count,
                   short_sequence));

    emit_full_checks();
  endtask

  // Test selection
  initial begin : main
    #0;
    void'($urandom(seed));
    note($sformatf("test %s, clk_core %0.4f ns, pclk phase %0.0f ps, seed %0d", test_name,
                   core_period_ns, pclk_phase_ps, seed));
    if (core_period_ns < 0.1 || core_period_ns > 100.0)
      fail($sformatf("+period_ns=%f is out of range", core_period_ns));
    if (watchdog_us == 0.0)
      case (test_name)
        "reset_sweep": watchdog_us = 600.0;
        "program":     watchdog_us = 250.0;
        default: watchdog_us = 400.0;
      endcase
    load_case(default_case(test_name), test_name == "swap");
    power_on();
    case (test_name)
      "workload":      test_workload();
      "short_program": test_short_program();
      "schedule":      test_case_plain();
      "drops":         test_drops();
      "onu_repeat":    test_onu_repeat();
      "swap":          test_swap();
      "program":       test_program();
      "core_reset":    test_core_reset();
      "reset_sweep":   test_reset_sweep();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
