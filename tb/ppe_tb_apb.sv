// APB master and port monitor

module ppe_tb_apb
  import ppe_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_core_n,
  input  var real     core_period_ns,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  HANG_CYCLES = 64;
  localparam real SAMPLE_DELAY_NS = 1.0;

  // Monitor enable, cleared by the bench around scan shift
  bit  monitor_enable;

  // Reset history for judging each access
  real core_fall_ns;
  real core_rise_ns;
  real apb_fall_ns;
  real apb_rise_ns;
  int  apb_high_cycles;
  int  apb_low_cycles;

  // Request to the access process and its response
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  logic        response_error;
  bit          response_aborted;

  // Last access, for callers that judge it themselves
  int  last_cycles;
  real last_start_ns;
  real bus_free_ns;

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    monitor_enable = 1'b0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    apb_fall_ns = 0.0;
    apb_rise_ns = 0.0;
    apb_high_cycles = 0;
    apb_low_cycles = 0;
    last_cycles = 0;
    last_start_ns = 0.0;
    bus_free_ns = -1.0;
  end

  // Track both resets
  always @(negedge rst_core_n)
    core_fall_ns = $realtime;

  always @(posedge rst_core_n)
    core_rise_ns = $realtime;

  always @(negedge presetn)
    apb_fall_ns = $realtime;

  always @(posedge presetn)
    apb_rise_ns = $realtime;

  function automatic real core_release_ns();
    return RELEASE_CYCLES * core_period_ns + 4 * PCLK_PERIOD_NS;
  endfunction

  // The core has been out of reset, release sequence included, for a while
  function automatic bit core_settled(real since_ns);
    return rst_core_n === 1'b1 && core_fall_ns < since_ns
           && since_ns - core_rise_ns >= core_release_ns();
  endfunction

  // The core reset has been seen on the pclk side by then
  function automatic bit core_held(real at_ns);
    return rst_core_n === 1'b0 && at_ns - core_fall_ns >= 4 * PCLK_PERIOD_NS;
  endfunction

  // One access; its setup is driven at the next negedge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output bit aborted);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  // Accesses run in this one process, so that each call site stays small
  initial begin : server
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    bit aborted;
    logic ready;
    logic [31:0] data;
    logic slave_error;
    int cycles;
    real start_ns;
    bit settled;
    bit held;

    request_pending = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_wdata = '0;
    response_data = '0;
    response_error = 1'b0;
    response_aborted = 1'b0;
    forever begin
      wait (request_pending);
      write = request_write;
      address = request_address;
      wdata = request_wdata;

      // Drive at negedges and sample just after them, which every simulator orders alike.
      // A request made as the last access ends follows it with no idle cycle.
      if ($realtime != bus_free_ns)
        @(negedge pclk);
      start_ns = $realtime;
      settled = core_settled(start_ns) && presetn === 1'b1 && apb_high_cycles >= 3;
      held = core_held(start_ns) && presetn === 1'b1 && apb_high_cycles >= 3;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = address;
      apb_pwrite = write;
      apb_pwdata = write ? wdata : $urandom();

      // Access cycles until pready, or until presetn cuts the transfer
      @(negedge pclk);
      apb_penable = 1'b1;
      cycles = 0;
      aborted = 1'b0;
      forever begin
        #(SAMPLE_DELAY_NS);
        cycles++;
        ready = apb_pready;
        data = apb_prdata;
        slave_error = apb_pslverr;
        if (presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (ready === 1'b1)
          break;
        if (ready !== 1'b0)
          fail($sformatf("apb_pready is %b in an access to 0x%03h", ready, address));
        if (cycles >= HANG_CYCLES) begin
          fail($sformatf("access to 0x%03h got no apb_pready in %0d cycles", address, cycles));
          aborted = 1'b1;
          break;
        end
        @(negedge pclk);
      end
      if (!aborted)
        @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      bus_free_ns = $realtime;
      last_cycles = cycles;
      last_start_ns = start_ns;

      if (aborted) begin
        rdata = '0;
        error = 1'b1;
      end else begin
        rdata = data;
        error = slave_error;
        if (slave_error !== 1'b0 && slave_error !== 1'b1)
          fail($sformatf("apb_pslverr is %b at the end of an access to 0x%03h", slave_error,
                         address));
        if (!write && slave_error === 1'b0 && $isunknown(data))
          fail($sformatf("read of 0x%03h gave %h", address, data));

        // Judge the timing when nothing was reset around the access
        if (settled && core_fall_ns < start_ns && apb_fall_ns < start_ns) begin
          if (cycles < 2)
            fail($sformatf("access to 0x%03h completed with no wait state", address));
          if (cycles > APB_READY_CYCLES)
            fail($sformatf("access to 0x%03h took %0d access cycles, more than %0d", address,
                           cycles, APB_READY_CYCLES));
        end

        // An access that starts while the core is held in reset ends at once with an error
        if (held && rst_core_n === 1'b0) begin
          if (cycles != 1 || slave_error !== 1'b1)
            fail($sformatf("access to 0x%03h during core reset took %0d cycles, apb_pslverr %b",
                           address, cycles, slave_error));
        end
      end
      response_data = rdata;
      response_error = error;
      response_aborted = aborted;
      request_pending = 1'b0;
    end
  end


  // Checked accesses
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bit aborted;
    access(1'b1, address, data, unused, error, aborted);
    if (aborted || error !== 1'b0)
      fail($sformatf("write of %h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    access(1'b0, address, '0, data, error, aborted);
    if (aborted || error !== 1'b0)
      fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data,
                               input string what);
    logic [31:0] unused;
    logic error;
    bit aborted;
    access(1'b1, address, data, unused, error, aborted);
    if (aborted || error !== 1'b1)
      fail($sformatf("%s: write to 0x%03h was not refused with apb_pslverr", what, address));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    access(1'b0, address, '0, data, error, aborted);
    if (aborted || error !== 1'b1)
      fail($sformatf("%s: read of 0x%03h was not refused with apb_pslverr", what, address));
    if (data !== '0)
      fail($sformatf("%s: refused read of 0x%03h gave data %h", what, address, data));
  endtask

  // Read until (value & mask) == expected
  task automatic poll(input logic [11:0] address, input logic [31:0] mask,
                      input logic [31:0] expected, input int tries, input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int attempt = 0; attempt < tries; attempt++) begin
      access(1'b0, address, '0, data, error, aborted);
      if (!aborted && error === 1'b0 && (data & mask) === expected)
        return;
    end
    fail($sformatf("%s: 0x%03h still reads %h after %0d reads (mask %h, expected %h)", what,
                   address, data, tries, mask, expected));
  endtask

  // Count pclk cycles since each presetn edge
  always @(negedge pclk) begin
    if (presetn === 1'b1) begin
      apb_high_cycles <= apb_high_cycles + 1;
      apb_low_cycles <= 0;
    end else begin
      apb_high_cycles <= 0;
      apb_low_cycles <= apb_low_cycles + 1;
    end
  end

  // Port rules in every cycle
  always @(negedge pclk) begin
    #(SAMPLE_DELAY_NS);
    if (monitor_enable) begin
      if (presetn === 1'b0 && apb_low_cycles >= 3) begin
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready is %b while presetn is asserted", apb_pready));
        if (apb_prdata !== '0)
          fail($sformatf("apb_prdata is %h while presetn is asserted", apb_prdata));
      end
      if (presetn === 1'b1 && apb_high_cycles >= 3) begin
        if ($isunknown({apb_pready, apb_pslverr}))
          fail($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
        if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr)
            && apb_prdata !== '0)
          fail($sformatf("apb_prdata is %h outside a completing read", apb_prdata));
      end
    end
  end

endmodule
