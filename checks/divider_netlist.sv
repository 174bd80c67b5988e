// Clock and reset unit of the layout's netlist

module ppe_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_qtr,
  output logic rst_core,
  output logic rst_half,
  output logic rst_qtr,
  output logic core_phase_qtr,
  output logic half_phase_qtr,
  output logic in_reset
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;

  // Quiet ports, scan shift whenever test_mode is high
  ppe u_chip (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_data    ('0),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .pclk        (1'b0),
    .presetn     (1'b0),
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
    .test_mode   (test_mode),
    .scan_en     (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift random bits while in test mode
  always @(negedge clk_core) begin
    scan_in <= test_mode ? 16'($urandom) : '0;
  end

  // Divided clocks at register clock pins at the ends of their trees
  assign clk_half = u_chip.\u_clock_reset/rst_half$_DFF_P_ .CLK;
  assign clk_qtr  = u_chip.\u_clock_reset/rst_qtr$_DFF_P_ .CLK;

  // Register outputs, from the scan flops' inverted outputs
  assign rst_core       = ~u_chip.\u_clock_reset/rst_core$_SDFF_PP1_ .QN;
  assign rst_half       = ~u_chip.\u_clock_reset/rst_half$_DFF_P_ .QN;
  assign rst_qtr        = ~u_chip.\u_clock_reset/rst_qtr$_DFF_P_ .QN;
  assign core_phase_qtr = ~u_chip.\u_clock_reset/core_phase_qtr$_DFF_P_ .QN;
  assign half_phase_qtr = ~u_chip.\u_clock_reset/half_phase_qtr$_SDFF_PP0_ .QN;
  assign in_reset       = ~u_chip.\u_clock_reset/in_reset$_SDFF_PP1_ .QN;

  // Compare other ends of both trees with the pins above
  wire [1:0] half_ends = {u_chip.\u_clock_reset/half_phase_qtr$_SDFF_PP0_ .CLK,
                          u_chip.\u_replay/fill_second$_SDFFE_PP0P_ .CLK};
  wire [1:0] qtr_ends  = {u_chip.\u_output/bursts_done[0]$_SDFFE_PP0P_ .CLK,
                          u_chip.\u_sequencer/burst_half$_SDFFE_PP0P_ .CLK};
  int tree_errors = 0;

  always @(clk_core) begin
    #100;
    if (half_ends !== {2{clk_half}} || qtr_ends !== {2{clk_qtr}}) begin
      tree_errors++;
      if (tree_errors <= 10) begin
        $display("  tree ends disagree at %0t: clk_half %b against %b, clk_qtr %b against %b", $realtime, clk_half,
                 half_ends, clk_qtr, qtr_ends);
      end
    end
  end

  // Counter state
  wire [1:0] divider_state = ~{u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .QN,
                               u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .QN};
  wire [1:0] phase_state   = ~{u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .QN,
                               u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .QN};

  // Report the start state
  initial begin
    @(negedge clk_core);
    $display("netlist: start state divider %b, phase %b, clk_half %b, clk_qtr %b", divider_state, phase_state,
             clk_half, clk_qtr);
  end

  // Count the counter states that each scan shift leaves
  int shift_ends [string];

  always @(negedge test_mode) begin
    if ($time != 0) begin
      shift_ends[$sformatf("%b/%b", divider_state, phase_state)]++;
    end
  end

  // Load forced counter values into the netlist's flops
  // The testbench forces divider_count and phase_count between clock edges to set a counter state.
  // Here each variable follows its flops, and a forced value that differs from them is written into
  // the flops, so that the next edge counts on from it as in the RTL.
  logic [1:0] divider_count;
  logic [1:0] phase_count;
  logic [1:0] divider_load;
  logic [1:0] phase_load;
  int loads = 0;
  int load_errors = 0;

  always @(divider_state) begin
    divider_count = divider_state;
  end

  always @(phase_state) begin
    phase_count = phase_state;
  end

  initial begin
    forever begin
      @(divider_count or phase_count);
      #0;
      if (divider_count !== divider_state || phase_count !== phase_state) begin
        divider_load = divider_count;
        phase_load = phase_count;
        load_counters();
        #1;
        loads++;
        if (divider_state !== divider_load || phase_state !== phase_load) begin
          load_errors++;
          $display("  counter load failed at %0t: divider %b for %b, phase %b for %b", $realtime, divider_state,
                   divider_load, phase_state, phase_load);
        end
      end
    end
  end

`ifdef VERILATOR
  // The Verilator build has the flops read from the Liberty, which keep their state in IQN.
  task automatic load_counters();
    u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .IQN = ~divider_load[0];
    u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .IQN = ~divider_load[1];
    u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .IQN = ~phase_load[0];
    u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .IQN = ~phase_load[1];
  endtask
`else
  // The kit's flop holds its state in a table primitive that changes only on a clock edge. Each flop
  // gets the inverted value on its internal data net and a pulse on its own copy of the clock, which
  // leaves the clock net outside the cell still. The load comes after a falling clk_core edge, when
  // that copy is low.
  task automatic load_counters();
    force u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .int_fwire_d = ~divider_load[0];
    force u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .int_fwire_d = ~divider_load[1];
    force u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .int_fwire_d = ~phase_load[0];
    force u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .int_fwire_d = ~phase_load[1];
    force u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .delayed_CLK = 1'b1;
    force u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .delayed_CLK = 1'b1;
    force u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .delayed_CLK = 1'b1;
    force u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .delayed_CLK = 1'b1;
    #0;
    release u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .delayed_CLK;
    release u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .delayed_CLK;
    release u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .delayed_CLK;
    release u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .delayed_CLK;
    release u_chip.\u_clock_reset/divider_count[0]$_DFF_P_ .int_fwire_d;
    release u_chip.\u_clock_reset/divider_count[1]$_DFF_P_ .int_fwire_d;
    release u_chip.\u_clock_reset/phase_count[0]$_DFF_P_ .int_fwire_d;
    release u_chip.\u_clock_reset/phase_count[1]$_DFF_P_ .int_fwire_d;
  endtask
`endif

  // Report the loads and the tree comparison
  final begin
    $display("netlist: %0d counter loads, %0d failed, %0d tree end mismatches", loads, load_errors, tree_errors);
    foreach (shift_ends[state]) begin
      $display("netlist: divider/phase %s after %0d scan shifts", state, shift_ends[state]);
    end
    if (load_errors != 0 || tree_errors != 0) begin
      $display("FAIL: divider alignment on the netlist");
    end
  end

endmodule
