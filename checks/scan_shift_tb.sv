// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EXTRA_CYCLES = 64;
  localparam int CAPTURE_REGISTERS = 514;
  localparam int FEWEST_DIFFERENCES = 16;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [511:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_start = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;

  // Shift mode: test_mode and scan_en high, both clocks at 100 MHz
  ppe dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain tables and the capture registers' D, SI and QN pins
  logic [CAPTURE_REGISTERS-1:0] capture_d;
  logic [CAPTURE_REGISTERS-1:0] capture_si;
  logic [CAPTURE_REGISTERS-1:0] capture_qn;

  `include "scan_chains.svh"

  always #5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  // Change the west bus on both clk_core edges, the capture edge included. The sign-off times hold
  // from these inputs into the capture registers' D pins in shift too, and the capture register
  // check below shows that every scan flop takes SI there, so that this need is not real.
  // The edges are named because Verilator runs a block on a plain level list as combinational
  // logic, which here would run once.
  always @(posedge clk_core or negedge clk_core) begin
    for (int word = 0; word < 16; word++) begin
      smp_data[32 * word +: 32] = $urandom;
    end
    smp_valid = 1'($urandom);
    smp_start = 1'($urandom);
  end

  // Shift random bits and compare each output with the bit sent a chain length earlier
  initial begin
    int longest;
    int cycles;
    int checked [16];
    int errors [16];
    int total_errors;
    bit sent [16][$];
    logic [CAPTURE_REGISTERS-1:0] si_before;
    logic [CAPTURE_REGISTERS-1:0] d_before;
    int capture_errors [CAPTURE_REGISTERS];
    int capture_tested [CAPTURE_REGISTERS];
    int capture_changed [CAPTURE_REGISTERS];
    int fewest_tested;
    int fewest_changed;
    int takers;
    string taker_names;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    foreach (capture_errors[capture]) begin
      capture_errors[capture] = 0;
      capture_tested[capture] = 0;
      capture_changed[capture] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("Shifting %0d cycles through 16 chains of up to %0d flops, with the west bus random on both edges",
             cycles, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit away from the rising edge
      @(negedge clk_core);
      for (int chain = 0; chain < 16; chain++) begin
        bit value;
        value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      // Sample the capture registers' inputs just ahead of the rising edge
      #4;
      si_before = capture_si;
      d_before = capture_d;

      // Read each output once its chain is full
      @(posedge clk_core);
      #2;
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle + 1 >= CHAIN_LENGTH[chain]) begin
          bit expected;
          expected = sent[chain].pop_front() ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("  chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Check that every capture register took SI, and count the edges on which D differed from
      // SI and on which D changed
      for (int capture = 0; capture < CAPTURE_REGISTERS; capture++) begin
        if ((d_before[capture] ^ si_before[capture]) === 1'b1) begin
          capture_tested[capture]++;
        end
        if ((d_before[capture] ^ capture_d[capture]) === 1'b1) begin
          capture_changed[capture]++;
        end
        if (capture_qn[capture] !== ~si_before[capture]) begin
          capture_errors[capture]++;
          if (capture_errors[capture] <= 3) begin
            $display("  %s (chain %0d, flop %0d), cycle %0d: state %b, SI %b, D %b before the edge",
                     CAPTURE_NAME[capture], CAPTURE_CHAIN[capture], CAPTURE_POSITION[capture], cycle,
                     ~capture_qn[capture], si_before[capture], d_before[capture]);
          end
        end
      end
      if (cycle % 128 == 127) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %2d: %4d flops, %s, %3d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < EXTRA_CYCLES) begin
        total_errors++;
      end
    end

    // Name every capture register that took D
    takers = 0;
    taker_names = "";
    fewest_tested = cycles;
    fewest_changed = cycles;
    for (int capture = 0; capture < CAPTURE_REGISTERS; capture++) begin
      if (capture_errors[capture] != 0) begin
        $display("capture register %s took D in shift: %0d of %0d edges, chain %0d, flop %0d", CAPTURE_NAME[capture],
                 capture_errors[capture], cycles, CAPTURE_CHAIN[capture], CAPTURE_POSITION[capture]);
        taker_names = {taker_names, takers == 0 ? "" : " ", CAPTURE_NAME[capture]};
        takers++;
      end
      fewest_tested = capture_tested[capture] < fewest_tested ? capture_tested[capture] : fewest_tested;
      fewest_changed = capture_changed[capture] < fewest_changed ? capture_changed[capture] : fewest_changed;
    end
    $display("capture registers: %0d, %0d took D; on each, D differed from SI on at least %0d of %0d edges",
             CAPTURE_REGISTERS, takers, fewest_tested, cycles);
    $display("capture registers: on each, D changed on at least %0d of %0d edges", fewest_changed, cycles);

    // Every register's SI is known for at least EXTRA_CYCLES edges, even from an unknown start, and
    // its D differs from SI on about half of them and changes on about half of the edges
    if (fewest_tested < FEWEST_DIFFERENCES || fewest_changed < FEWEST_DIFFERENCES) begin
      $display("capture registers: D differed from SI or changed on the edge fewer than %0d times on one",
               FEWEST_DIFFERENCES);
      total_errors++;
    end
    if (takers != 0) begin
      $display("FAIL: scan shift, D taken in shift by %s", taker_names);
      $fatal(1, "scan shift failed");
    end
    if (total_errors != 0) begin
      $display("FAIL: scan shift");
      $fatal(1, "scan shift failed");
    end
    $display("PASS: scan shift through 16 chains, every capture register took SI");
    $finish;
  end

endmodule
