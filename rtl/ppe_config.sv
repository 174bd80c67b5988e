// Configuration and status registers

module ppe_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_reset,
  input  logic        request,
  input  logic [11:2] held_address,
  input  logic [31:0] held_write_data,
  input  logic        held_write,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  input  logic        halted,
  input  logic [4:0]  pc,
  input  logic        busy,
  input  logic        taking,
  input  logic        run_clear,
  input  logic        half_a_free,
  input  logic        half_b_free,
  input  logic [15:0] bursts_done,
  input  logic [15:0] drop_overrun,
  input  logic [15:0] drop_no_word,
  input  logic [15:0] drop_no_sync,
  input  logic [15:0] drop_short,
  input  logic [15:0] words_lost,
  input  logic [7:0]  seq_number,
  output logic        run,
  output logic [4:0]  seq_pc,
  output logic [63:0] sync_word,
  output logic [8:0]  threshold,
  output logic        active_bank,
  output logic        pre_write,
  output logic [6:0]  pre_address,
  output logic [63:0] pre_data,
  output logic        store_write,
  output logic        store_read,
  output logic [4:0]  store_address,
  output logic [47:0] store_write_data,
  input  logic [47:0] store_read_data,
  output logic        seed_clear,
  output logic        counter_clear
);

  // Register word addresses
  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0] ADDRESS_COMMAND        = 10'h003;
  localparam logic [9:0] ADDRESS_SYNC_LO        = 10'h004;
  localparam logic [9:0] ADDRESS_SYNC_HI        = 10'h005;
  localparam logic [9:0] ADDRESS_SYNC_THRESHOLD = 10'h006;
  localparam logic [9:0] ADDRESS_PRE_ADDR       = 10'h008;
  localparam logic [9:0] ADDRESS_PRE_DATA_LO    = 10'h009;
  localparam logic [9:0] ADDRESS_PRE_DATA_HI    = 10'h00A;
  localparam logic [9:0] ADDRESS_UCODE_ADDR     = 10'h00C;
  localparam logic [9:0] ADDRESS_UCODE_LO       = 10'h00D;
  localparam logic [9:0] ADDRESS_UCODE_HI       = 10'h00E;
  localparam logic [9:0] ADDRESS_SEQ_PC         = 10'h00F;
  localparam logic [9:0] ADDRESS_BURSTS_DONE    = 10'h010;
  localparam logic [9:0] ADDRESS_DROP_OVERRUN   = 10'h011;
  localparam logic [9:0] ADDRESS_DROP_NO_WORD   = 10'h012;
  localparam logic [9:0] ADDRESS_DROP_NO_SYNC   = 10'h013;
  localparam logic [9:0] ADDRESS_DROP_SHORT     = 10'h014;
  localparam logic [9:0] ADDRESS_WORDS_LOST     = 10'h015;
  localparam logic [9:0] ADDRESS_SEQ_NUMBER     = 10'h016;

  localparam logic [31:0] IDENTITY = 32'h5050_4501;

  logic        request_seen;
  logic        capture;
  logic        execute;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic        command_write;
  logic        write_access;
  logic        mapped;
  logic        read_only;
  logic        store_locked;
  logic        refused;
  logic        accepted_write;
  logic [31:0] register_value;
  logic [31:0] pre_data_low;
  logic [31:0] pre_data_high;
  logic [31:0] store_staging;
  logic        swap_pending;
  logic        swap_request;
  logic        swap_apply;

  // Synchronize the request
  ppe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .reset (rst),
    .d     (request),
    .q     (request_seen)
  );

  // Capture the held command once per request
  // Nothing is taken while the core is in reset. A transfer that the pclk side ends with an error
  // is then either done whole or not at all.
  assign capture = request_seen && !acknowledge && !execute && !in_reset;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_address <= held_address;
      command_data    <= held_write_data;
      command_write   <= held_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
    end else begin
      execute <= capture;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Decode the access
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    store_locked = 1'b0;
    case (command_address)
      ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BURSTS_DONE, ADDRESS_DROP_OVERRUN,
      ADDRESS_DROP_NO_WORD, ADDRESS_DROP_NO_SYNC, ADDRESS_DROP_SHORT, ADDRESS_WORDS_LOST,
      ADDRESS_SEQ_NUMBER: read_only = 1'b1;
      ADDRESS_UCODE_ADDR, ADDRESS_UCODE_LO, ADDRESS_UCODE_HI, ADDRESS_SEQ_PC:
        store_locked = !halted;
      ADDRESS_CTRL, ADDRESS_COMMAND, ADDRESS_SYNC_LO, ADDRESS_SYNC_HI, ADDRESS_SYNC_THRESHOLD,
      ADDRESS_PRE_ADDR, ADDRESS_PRE_DATA_LO, ADDRESS_PRE_DATA_HI: ;
      default: mapped = 1'b0;
    endcase
  end

  assign write_access = execute && command_write;

  assign refused = !mapped
                || (command_write && read_only)
                || (command_write && store_locked)
                || (command_write && command_address == ADDRESS_PRE_DATA_HI && swap_pending);

  assign accepted_write = write_access && !refused;

  // Select the read value
  always_comb begin
    register_value = '0;
    case (command_address)
      ADDRESS_ID:             register_value = IDENTITY;
      ADDRESS_CTRL:           register_value[0] = run;
      ADDRESS_STATUS:         register_value = {19'd0, pc, 2'd0, half_b_free, half_a_free, busy,
                                                active_bank, swap_pending, halted};
      ADDRESS_SYNC_LO:        register_value = sync_word[31:0];
      ADDRESS_SYNC_HI:        register_value = sync_word[63:32];
      ADDRESS_SYNC_THRESHOLD: register_value[8:0] = threshold;
      ADDRESS_PRE_ADDR:       register_value[6:0] = pre_address;
      ADDRESS_PRE_DATA_LO:    register_value = pre_data_low;
      ADDRESS_PRE_DATA_HI:    register_value = pre_data_high;
      ADDRESS_UCODE_ADDR:     register_value[4:0] = store_address;
      ADDRESS_UCODE_LO:       register_value = store_read_data[31:0];
      ADDRESS_UCODE_HI:       register_value[15:0] = store_read_data[47:32];
      ADDRESS_SEQ_PC:         register_value[4:0] = seq_pc;
      ADDRESS_BURSTS_DONE:    register_value[15:0] = bursts_done;
      ADDRESS_DROP_OVERRUN:   register_value[15:0] = drop_overrun;
      ADDRESS_DROP_NO_WORD:   register_value[15:0] = drop_no_word;
      ADDRESS_DROP_NO_SYNC:   register_value[15:0] = drop_no_sync;
      ADDRESS_DROP_SHORT:     register_value[15:0] = drop_short;
      ADDRESS_WORDS_LOST:     register_value[15:0] = words_lost;
      ADDRESS_SEQ_NUMBER:     register_value[7:0] = seq_number;
      default:                register_value = '0;
    endcase
  end

  // Hold the result while acknowledged
  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (execute) begin
      error <= refused;
    end
  end

  // Read the microcode store through the fetch port
  assign store_read = execute && !command_write
                   && (command_address == ADDRESS_UCODE_LO || command_address == ADDRESS_UCODE_HI);

  // Write the control register
  // An APB write in the cycle of a halting word decides the value.
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (accepted_write && command_address == ADDRESS_CTRL) begin
      run <= command_data[0];
    end else if (run_clear) begin
      run <= 1'b0;
    end
  end

  // Write the sync registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_word <= '0;
      threshold <= '0;
    end else if (accepted_write) begin
      case (command_address)
        ADDRESS_SYNC_LO:        sync_word[31:0] <= command_data;
        ADDRESS_SYNC_HI:        sync_word[63:32] <= command_data;
        ADDRESS_SYNC_THRESHOLD: threshold <= command_data[8:0];
        default: ;
      endcase
    end
  end

  // Write the training data
  // PRE_ADDR moves on in the strobe cycle to keep the address stable while the store acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_address   <= '0;
      pre_data_low  <= '0;
      pre_data_high <= '0;
      pre_write     <= 1'b0;
    end else begin
      pre_write <= accepted_write && command_address == ADDRESS_PRE_DATA_HI;
      if (accepted_write && command_address == ADDRESS_PRE_ADDR) begin
        pre_address <= command_data[6:0];
      end else if (pre_write) begin
        pre_address <= pre_address + 7'd1;
      end
      if (accepted_write && command_address == ADDRESS_PRE_DATA_LO) begin
        pre_data_low <= command_data;
      end
      if (accepted_write && command_address == ADDRESS_PRE_DATA_HI) begin
        pre_data_high <= command_data;
      end
    end
  end

  assign pre_data = {pre_data_high, pre_data_low};

  // Write the microcode registers
  always_ff @(posedge clk) begin
    if (rst) begin
      store_address <= '0;
      store_staging <= '0;
      seq_pc        <= '0;
    end else if (accepted_write) begin
      case (command_address)
        ADDRESS_UCODE_ADDR: store_address <= command_data[4:0];
        ADDRESS_UCODE_LO:   store_staging <= command_data;
        ADDRESS_UCODE_HI:   store_address <= store_address + 5'd1;
        ADDRESS_SEQ_PC:     seq_pc <= command_data[4:0];
        default: ;
      endcase
    end
  end

  // Commit a store word with the UCODE_HI write
  assign store_write      = accepted_write && command_address == ADDRESS_UCODE_HI;
  assign store_write_data = {command_data[15:0], store_staging};

  // Issue the commands
  assign swap_request = accepted_write && command_address == ADDRESS_COMMAND && command_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_clear    <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      seed_clear    <= accepted_write && command_address == ADDRESS_COMMAND && command_data[1];
      counter_clear <= accepted_write && command_address == ADDRESS_COMMAND && command_data[2];
    end
  end

  // Swap the training macros between bursts
  // A request in the cycle that applies a pending swap is merged with it.
  assign swap_apply = swap_pending && !busy && !taking;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      active_bank  <= 1'b0;
    end else if (swap_apply) begin
      swap_pending <= 1'b0;
      active_bank  <= !active_bank;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end
  end

  // Check the handshake
  single_execute_check: assert property (
    @(posedge clk) disable iff (rst)
      execute |=> !execute
  );

  acknowledge_rise_check: assert property (
    @(posedge clk) disable iff (rst)
      $rose(acknowledge) |-> $past(execute)
  );

  bank_stable_check: assert property (
    @(posedge clk) disable iff (rst)
      busy |=> $stable(active_bank)
  );

endmodule
