// Four-state reset testbench

module xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Minimum reset lengths of the specification (Resets)
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  localparam int CORE_HALF_PERIOD = 471;
  localparam int PCLK_HALF_PERIOD = 5000;
  localparam int WATCH_CYCLES = 600;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;
  logic [15:0]  scan_out;

  // Inputs idle, registers from X
  ppe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_data    ('0),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // Start pclk apart from clk_core, as the two are asynchronous
  initial begin
    #1234;
    forever #(PCLK_HALF_PERIOD) pclk = ~pclk;
  end

  // Unknown outputs after each reset ends
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int errors = 0;
  int data_unknown_cycles = 0;

  always @(negedge clk_core) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({est_valid, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: est_valid %b scan_out %h", $time, est_valid, scan_out);
        end
      end
      if ($isunknown(est_data)) begin
        data_unknown_cycles++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: apb_pready %b apb_pslverr %b apb_prdata %h", $time, apb_pready, apb_pslverr, apb_prdata);
        end
      end
    end
  end

  // One APB access
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 40);
    $display("%0t: APB %s 0x%03h: %0d cycles, pslverr %b, prdata %h", $time, write ? "write" : "read ", address,
             waits, apb_pslverr, apb_prdata);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Resets at their minimum length, then accesses
  initial begin
    $display("Core reset for %0d clk_core cycles, APB reset for %0d pclk cycles, registers from X",
             CORE_RESET_CYCLES, APB_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_HALF_PERIOD / 2);
        rst_core_n = 1'b1;
        core_released = 1'b1;
        $display("%0t: core reset released", $time);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(PCLK_HALF_PERIOD / 2);
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("%0t: APB reset released", $time);
      end
    join

    // An access while the core side leaves reset, then accesses after it
    apb_access(1'b0, 12'h000, '0);
    repeat (6) @(posedge pclk);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h010, 32'h1234_5678);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'hffc, '0);

    while (core_samples < WATCH_CYCLES) begin
      @(posedge clk_core);
    end
    $display("%0d clk_core and %0d pclk cycles watched, %0d unknown samples", core_samples, apb_samples, errors);
    $display("est_data held unknown bits in %0d cycles (no record yet, so est_valid was 0)", data_unknown_cycles);
    if (errors != 0) begin
      $display("FAIL: unknown control outputs after reset");
      $fatal(1, "unknown outputs");
    end
    $display("PASS: no unknown control output after reset");
    $finish;
  end

endmodule
