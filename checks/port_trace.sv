// Output port trace of ppe

module ppe_port_trace (
  input logic         clk_core,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [159:0] est_data,
  input logic         est_valid,
  input logic [15:0]  scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  string  path;
  int     file;
  longint cycle;

  // Open the trace that +port_trace names
  initial begin
    cycle = 0;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port trace: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "cycle time_ps apb_prdata apb_pready apb_pslverr est_data est_valid scan_out");
  end

  // Write every output after each rising clk_core edge
  // The values are printed once the edge's time step has settled, so that a pclk edge or a
  // testbench drive at the same instant is always in, whatever order the simulator runs them in.
  always @(posedge clk_core) begin
    cycle++;
    $fstrobe(file, "%0d %0d %h %b %b %h %b %h", cycle, $time, apb_prdata, apb_pready, apb_pslverr,
             est_data, est_valid, scan_out);
  end

  // Mark the end, so that a run that stops early leaves a trace without it
  final begin
    $fdisplay(file, "end %0d", cycle);
    $fclose(file);
  end

endmodule

bind ppe ppe_port_trace u_port_trace (.*);
