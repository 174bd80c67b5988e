// Microcoded sequencer

module ppe_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic [4:0]  seq_pc,
  output logic        halted,
  output logic [4:0]  pc,
  output logic        run_clear,
  input  logic        store_write,
  input  logic        store_read,
  input  logic [4:0]  store_address,
  input  logic [47:0] store_write_data,
  output logic [47:0] store_read_data,
  input  logic        burst_ready,
  input  logic        ready_half,
  input  logic [8:0]  ready_position,
  input  logic [5:0]  ready_onu,
  input  logic [1:0]  ready_slot,
  input  logic [15:0] ready_tag,
  input  logic [7:0]  ready_seq,
  input  logic        seed_busy,
  input  logic        pass_done_toggle,
  input  logic        solve_busy,
  input  logic        out_free,
  output logic        taking,
  output logic        take,
  output logic        seed_read,
  output logic        pass_start,
  output logic        solve_start,
  output logic [3:0]  solve_mask,
  output logic        seed_write,
  output logic        emit,
  output logic        release_burst,
  output logic        busy,
  output logic        burst_half,
  output logic [8:0]  burst_position,
  output logic [5:0]  burst_onu,
  output logic [1:0]  burst_slot,
  output logic [15:0] burst_tag,
  output logic [7:0]  burst_seq
);

  // Flow codes
  localparam logic [1:0] FLOW_JUMP = 2'd1;
  localparam logic [1:0] FLOW_LOOP = 2'd2;
  localparam logic [1:0] FLOW_HALT = 2'd3;

  // Wait codes
  localparam logic [2:0] WAIT_READY  = 3'd1;
  localparam logic [2:0] WAIT_SEED   = 3'd2;
  localparam logic [2:0] WAIT_PASS   = 3'd3;
  localparam logic [2:0] WAIT_SOLVE  = 3'd4;
  localparam logic [2:0] WAIT_OUTPUT = 3'd5;

  logic [47:0] entries [32];
  logic [31:0] entry_clock;
  logic [47:0] entry_data;
  logic [4:0]  read_address;
  logic [4:0]  fetch_address;
  logic [27:0] word;
  logic        entering;
  logic [5:0]  loop_count;
  logic [5:0]  effective_count;
  logic [4:0]  next_pc;
  logic        wait_met;
  logic        word_end;
  logic        start;
  logic        stop;
  logic        halt_now;
  logic        burst_ready_sampled;
  logic        take_delayed;
  logic        ready_now;
  logic        pass_toggle_sampled;
  logic        pass_toggle_mark;
  logic        pass_pending;
  logic        issue_seed_read;
  logic        issue_pass;
  logic        issue_solve;
  logic        issue_seed_write;
  logic        issue_emit;
  logic        issue_release;

  // Word fields
  logic [4:0] word_next;
  logic [1:0] word_flow;
  logic [2:0] word_wait;
  logic [5:0] word_count;
  logic       word_take;
  logic       word_seed_read;
  logic       word_pass;
  logic       word_solve;
  logic       word_seed_write;
  logic       word_emit;
  logic       word_release;
  logic       word_load;
  logic [3:0] word_mask;

  assign word_next       = word[4:0];
  assign word_flow       = word[6:5];
  assign word_wait       = word[9:7];
  assign word_count      = word[15:10];
  assign word_take       = word[16];
  assign word_seed_read  = word[17];
  assign word_pass       = word[18];
  assign word_solve      = word[19];
  assign word_seed_write = word[20];
  assign word_emit       = word[21];
  assign word_release    = word[22];
  assign word_load       = word[23];
  assign word_mask       = word[27:24];

  // Clear the store in reset
  // Every entry clock runs during reset and loads zeros through the shared data bus.
  assign entry_data = rst ? '0 : store_write_data;

  // Gate one clock for each store entry
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    ppe_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (rst || (store_write && store_address == 5'(entry))),
      .test_enable (scan_en),
      .clk_out     (entry_clock[entry])
    );

    logic [47:0] entry_word;

    always_ff @(posedge entry_clock[entry]) begin
      entry_word <= entry_data;
    end

    assign entries[entry] = entry_word;
  end

  // Share the read port between APB and fetch
  // An APB read takes the port and holds the sequencer for that cycle.
  assign fetch_address = halted ? seq_pc : next_pc;
  assign read_address  = store_read ? store_address : fetch_address;

  // Select the entry as a one-hot AND-OR
  always_comb begin
    store_read_data = '0;
    for (int entry = 0; entry < 32; entry++) begin
      store_read_data |= entries[entry] & {48{read_address == 5'(entry)}};
    end
  end

  // Sample the capture and replay status
  // A take reaches capture one cycle late and its ready flag is sampled once more. The flag is
  // therefore ignored for two cycles after a take.
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_ready_sampled <= 1'b0;
      pass_toggle_sampled <= 1'b0;
      take_delayed        <= 1'b0;
    end else begin
      burst_ready_sampled <= burst_ready;
      pass_toggle_sampled <= pass_done_toggle;
      take_delayed        <= take;
    end
  end

  assign ready_now = burst_ready_sampled && !take && !take_delayed;

  // Decide the actions of a word being entered
  assign taking           = entering && word_take && !busy && ready_now;
  assign issue_seed_read  = entering && word_seed_read && !seed_busy;
  assign issue_pass       = entering && word_pass && (busy || taking) && !pass_pending;
  assign issue_solve      = entering && word_solve && (busy || taking) && !solve_start && !solve_busy;
  assign issue_seed_write = entering && word_seed_write && !seed_busy && !issue_seed_read;
  assign issue_emit       = entering && word_emit && out_free && !emit;
  assign issue_release    = entering && word_release && busy;

  // Evaluate the wait condition
  // A halt request ends a wait for a burst at once, so that an idle program can be stopped.
  always_comb begin
    case (word_wait)
      WAIT_READY:  wait_met = (ready_now && !taking) || !run;
      WAIT_SEED:   wait_met = !seed_busy && !issue_seed_read && !issue_seed_write;
      WAIT_PASS:   wait_met = !pass_pending && !issue_pass;
      WAIT_SOLVE:  wait_met = !solve_busy && !solve_start && !issue_solve;
      WAIT_OUTPUT: wait_met = out_free && !emit && !issue_emit;
      default:     wait_met = 1'b1;
    endcase
  end

  // Choose the next word
  // A LOAD in the same word acts before the loop test.
  assign effective_count = (entering && word_load) ? word_count : loop_count;

  always_comb begin
    case (word_flow)
      FLOW_JUMP: next_pc = word_next;
      FLOW_LOOP: next_pc = (effective_count != 6'd0) ? word_next : pc + 5'd1;
      default:   next_pc = pc + 5'd1;
    endcase
  end

  assign word_end  = !halted && wait_met && !store_read;
  assign stop      = word_flow == FLOW_HALT || !run;

  // Stop a wait for a burst before it is met
  // The word has not run, so the halt keeps it as the word to resume at and leaves the loop count.
  assign halt_now  = !run && word_wait == WAIT_READY && !(ready_now && !taking);
  assign start     = halted && run && !store_read;
  assign run_clear = word_end && word_flow == FLOW_HALT;

  // Step through the program
  always_ff @(posedge clk) begin
    if (rst) begin
      halted   <= 1'b1;
      pc       <= '0;
      word     <= '0;
      entering <= 1'b0;
    end else if (start) begin
      halted   <= 1'b0;
      pc       <= seq_pc;
      word     <= store_read_data[27:0];
      entering <= 1'b1;
    end else if (word_end && stop) begin
      halted   <= 1'b1;
      pc       <= halt_now ? pc : next_pc;
      entering <= 1'b0;
    end else if (word_end) begin
      pc       <= next_pc;
      word     <= store_read_data[27:0];
      entering <= 1'b1;
    end else begin
      entering <= 1'b0;
    end
  end

  // Keep the loop counter
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_count <= '0;
    end else if (word_end && !halt_now && word_flow == FLOW_LOOP && effective_count != 6'd0) begin
      loop_count <= effective_count - 6'd1;
    end else if (entering && word_load) begin
      loop_count <= word_count;
    end
  end

  // Register the action pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      take          <= 1'b0;
      seed_read     <= 1'b0;
      pass_start    <= 1'b0;
      solve_start   <= 1'b0;
      seed_write    <= 1'b0;
      emit          <= 1'b0;
      release_burst <= 1'b0;
      solve_mask    <= '0;
    end else begin
      take          <= taking;
      seed_read     <= issue_seed_read;
      pass_start    <= issue_pass;
      solve_start   <= issue_solve;
      seed_write    <= issue_seed_write;
      emit          <= issue_emit;
      release_burst <= issue_release;
      if (issue_solve) begin
        solve_mask <= word_mask;
      end
    end
  end

  // Track the burst in refinement
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (issue_release) begin
      busy <= 1'b0;
    end else if (taking) begin
      busy <= 1'b1;
    end
  end

  // Latch the burst context at the take
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_half     <= 1'b0;
      burst_position <= '0;
      burst_onu      <= '0;
      burst_slot     <= '0;
      burst_tag      <= '0;
      burst_seq      <= '0;
    end else if (taking) begin
      burst_half     <= ready_half;
      burst_position <= ready_position;
      burst_onu      <= ready_onu;
      burst_slot     <= ready_slot;
      burst_tag      <= ready_tag;
      burst_seq      <= ready_seq;
    end
  end

  // Wait for the pass-done toggle to move
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pending     <= 1'b0;
      pass_toggle_mark <= 1'b0;
    end else if (issue_pass) begin
      pass_pending     <= 1'b1;
      pass_toggle_mark <= pass_toggle_sampled;
    end else if (pass_toggle_sampled != pass_toggle_mark) begin
      pass_pending     <= 1'b0;
      pass_toggle_mark <= pass_toggle_sampled;
    end
  end

  // Check the crossings
  pass_done_consumed_check: assert property (
    @(posedge clk) disable iff (rst)
      pass_toggle_sampled != pass_toggle_mark |-> pass_pending
  );

  take_single_check: assert property (
    @(posedge clk) disable iff (rst)
      take |=> !take
  );

  pass_start_single_check: assert property (
    @(posedge clk) disable iff (rst)
      pass_start |=> !pass_start
  );

  release_single_check: assert property (
    @(posedge clk) disable iff (rst)
      release_burst |=> !release_burst
  );

  store_write_halted_check: assert property (
    @(posedge clk) disable iff (rst)
      store_write |-> halted && !start
  );

endmodule
