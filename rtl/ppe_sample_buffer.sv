// Ping-pong sample buffer

module ppe_sample_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [5:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [5:0]   rd_addr,
  output logic [511:0] rd_data
);

  logic         write_a;
  logic         write_b;
  logic         enable_a;
  logic         enable_b;
  logic [5:0]   address_a;
  logic [5:0]   address_b;
  logic [511:0] data_a;
  logic [511:0] data_b;

  // Decode the port of each half
  assign write_a   = wr_en && !wr_half;
  assign write_b   = wr_en && wr_half;
  assign enable_a  = write_a || (rd_en && !rd_half);
  assign enable_b  = write_b || (rd_en && rd_half);
  assign address_a = write_a ? wr_addr : rd_addr;
  assign address_b = write_b ? wr_addr : rd_addr;

  // Half A
  ppe_sram_64x256 u_sbuf_a0 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (wr_data[255:0]),
    .rdata (data_a[255:0])
  );

  ppe_sram_64x256 u_sbuf_a1 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (wr_data[511:256]),
    .rdata (data_a[511:256])
  );

  // Half B
  ppe_sram_64x256 u_sbuf_b0 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (wr_data[255:0]),
    .rdata (data_b[255:0])
  );

  ppe_sram_64x256 u_sbuf_b1 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (wr_data[511:256]),
    .rdata (data_b[511:256])
  );

  // Select the read half
  assign rd_data = rd_half ? data_b : data_a;

  // Check that no half is written and read at once
  // The checks wait for a known low reset, because a four-state start holds the reset unknown.
  property no_write_read_conflict;
    @(posedge clk) disable iff (rst !== 1'b0)
      !(wr_en && rd_en && wr_half == rd_half);
  endproperty

  no_write_read_conflict_check: assert property (no_write_read_conflict);

endmodule
