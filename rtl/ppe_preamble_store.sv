// Training sequence store

module ppe_preamble_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        half_phase_qtr,
  input  logic        active_bank,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_strobe,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        load_now;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [6:0]  macro_address [2];
  logic [63:0] macro_read_data [2];

  // Write once per clk_qtr strobe, in its last clk_half cycle
  assign load_now = wr_strobe && half_phase_qtr;

  // Read the active macro and load the other
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic is_active;

    assign is_active           = active_bank == 1'(bank);
    assign macro_enable[bank]  = is_active ? rd_en : load_now;
    assign macro_write[bank]   = !is_active && load_now;
    assign macro_address[bank] = is_active ? rd_addr : wr_addr;
  end

  ppe_sram_128x64 u_pre_0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (wr_data),
    .rdata (macro_read_data[0])
  );

  ppe_sram_128x64 u_pre_1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (wr_data),
    .rdata (macro_read_data[1])
  );

  // The bank changes only between bursts, when no read is in flight.
  assign rd_data = macro_read_data[active_bank];

  // Check that each strobe loads once
  load_once_check: assert property (
    @(posedge clk) disable iff (rst)
      load_now |=> !load_now
  );

  load_taken_check: assert property (
    @(posedge clk) disable iff (rst)
      wr_strobe && !half_phase_qtr |=> load_now
  );

endmodule
