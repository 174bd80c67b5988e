// Per-ONU seed table

module ppe_seed_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   onu,
  input  logic [127:0] write_estimate,
  input  logic         clear_all,
  output logic [127:0] read_estimate,
  output logic         read_valid_pulse,
  output logic         busy
);

  // Tau, freq and phase 0, J the identity (J00 and J11 real parts 1.0 in Q3.7)
  localparam logic [127:0] DEFAULT_ESTIMATE = (128'd128 << 108) | (128'd128 << 48);

  typedef enum logic [1:0] {
    IDLE,
    READ_LOW,
    READ_HIGH,
    WRITE_HIGH
  } seed_state_t;

  seed_state_t state;
  logic [63:0] valid;
  logic [5:0]  entry_onu;
  logic        entry_valid;
  logic [63:0] low_word;
  logic        start_read;
  logic        start_write;
  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign start_read  = read && state == IDLE;
  assign start_write = write && !read && state == IDLE;

  // Access word 0 in the request cycle and word 1 in the next
  assign macro_enable     = start_read || start_write || state == READ_LOW || state == WRITE_HIGH;
  assign macro_write      = start_write || state == WRITE_HIGH;
  assign macro_address    = (state == IDLE) ? {onu, 1'b0} : {entry_onu, 1'b1};
  assign macro_write_data = (state == IDLE) ? write_estimate[63:0] : write_estimate[127:64];

  ppe_sram_128x64 u_seed (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_write_data),
    .rdata (macro_read_data)
  );

  // Sequence the two words
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      entry_onu <= '0;
    end else begin
      case (state)
        IDLE: begin
          entry_onu <= onu;
          if (start_read) begin
            state <= READ_LOW;
          end else if (start_write) begin
            state <= WRITE_HIGH;
          end
        end
        READ_LOW: state <= READ_HIGH;
        default:  state <= IDLE;
      endcase
    end
  end

  // Keep the low word of a read
  // The macro output changes only after a read. Following it in every cycle leaves word 0 here
  // while word 1 is on the output.
  always_ff @(posedge clk) begin
    low_word <= macro_read_data;
  end

  // Keep the valid flags
  // A clear in the cycle of a write acts first, and the written ONU stays valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      if (clear_all) begin
        valid <= '0;
      end
      if (start_write) begin
        valid[onu] <= 1'b1;
      end
    end
  end

  // Take the flag as it stands at the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (start_read) begin
      entry_valid <= valid[onu] && !clear_all;
    end
  end

  // Give the estimate or the default
  assign read_estimate    = entry_valid ? {macro_read_data, low_word} : DEFAULT_ESTIMATE;
  assign read_valid_pulse = state == READ_HIGH;
  assign busy             = read || write || state != IDLE;

  // Check that requests come one at a time
  single_request_check: assert property (
    @(posedge clk) disable iff (rst)
      (read || write) |-> state == IDLE && !(read && write)
  );

endmodule
