// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int EXTRA_CYCLES = 64;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;

  // Shift mode: test_mode and scan_en high, both clocks at 100 MHz
  ppe dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .smp_data    ('0),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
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

  always #5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  // Shift random bits and compare each output with the bit sent a chain length earlier
  initial begin
    int longest;
    int cycles;
    int checked [16];
    int errors [16];
    int total_errors;
    bit sent [16][$];

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("Shifting %0d cycles through 16 chains of up to %0d flops", cycles, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit away from the rising edge
      @(negedge clk_core);
      for (int chain = 0; chain < 16; chain++) begin
        bit value;
        value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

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
    if (total_errors != 0) begin
      $display("FAIL: scan shift");
      $fatal(1, "scan shift failed");
    end
    $display("PASS: scan shift through 16 chains");
    $finish;
  end

endmodule
