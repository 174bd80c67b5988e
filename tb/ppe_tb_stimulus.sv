// Sample and schedule driver

module ppe_tb_stimulus
  import ppe_tb_pkg::*;
(
  input  logic         clk_core,
  output logic [511:0] smp_data,
  output logic         smp_valid,
  output logic         smp_start,
  output logic [23:0]  sched_data,
  output logic         sched_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_IDLE_PER_BURST = 8;
  localparam int MAX_PAYLOAD = 6;

  // Options, set by the bench before play
  int  idle_percent;
  bit  garbage;
  bit  abort;
  bit  playing;
  bit  play_request;
  int  bursts_started;
  longint play_end_cycle;
  longint last_word_cycle;

  initial begin
    smp_data = '0;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    sched_data = '0;
    sched_valid = 1'b0;
    idle_percent = 0;
    garbage = 1'b0;
    abort = 1'b0;
    playing = 1'b0;
    bursts_started = 0;
    play_end_cycle = 0;
    last_word_cycle = 0;
  end

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int index = 0; index < 16; index++)
      word[32*index +: 32] = $urandom();
    return word;
  endfunction

  // Drive an idle cycle; with garbage on, the data and a lone smp_start are random
  function automatic void drive_idle();
    smp_valid = 1'b0;
    if (garbage) begin
      smp_data = random_word();
      smp_start = ($urandom_range(99) < 3);
    end else begin
      smp_data = '0;
      smp_start = 1'b0;
    end
  endfunction

  function automatic void drive_no_word();
    sched_valid = 1'b0;
    sched_data = garbage ? 24'($urandom()) : '0;
  endfunction

  // Port cycle that the inputs driven at this negedge belong to
  function automatic longint port_cycle();
    return cycle + 1;
  endfunction

  // Play the loaded case; the first burst starts its spacing after the first driven cycle
  task automatic play();
    wait (!play_request);
    play_request = 1'b1;
    wait (!play_request);
  endtask

  initial begin : player
    play_request = 1'b0;
    forever begin
      wait (play_request);
      play_case();
      play_request = 1'b0;
    end
  end

  task automatic play_case();
    longint start_cycle [0:MAX_BURSTS-1];
    longint word_cycle [0:MAX_BURSTS-1];
    longint base;
    longint shift;
    longint now;
    longint next_start;
    int current;
    int sent;
    int idles;
    int payload;
    int valid_cycles;
    int next_burst;
    int word_index;

    playing = 1'b1;
    abort = 1'b0;
    bursts_started = 0;
    @(negedge clk_core);
    base = port_cycle();

    // Place every start and word, late enough that no word falls before the first cycle
    shift = 0;
    now = base;
    for (int burst = 0; burst < burst_count; burst++) begin
      now += event_spacing(burst);
      start_cycle[burst] = now;
      if (event_lead(burst) != 0 && now - event_lead(burst) - base < shift)
        shift = base - (now - event_lead(burst));
    end
    if (shift > 0)
      note($sformatf("case starts %0d cycles late to fit its first schedule word", shift));
    last_word_cycle = base;
    for (int burst = 0; burst < burst_count; burst++) begin
      start_cycle[burst] += shift;
      burst_start_cycle[burst] = start_cycle[burst];
      burst_last_cycle[burst] = 0;
      word_cycle[burst] = event_lead(burst) == 0 ? -1 : start_cycle[burst] - event_lead(burst);
      if (word_cycle[burst] > last_word_cycle)
        last_word_cycle = word_cycle[burst];
      for (int other = 0; other < burst; other++)
        if (word_cycle[burst] >= 0 && word_cycle[burst] == word_cycle[other])
          fail($sformatf("case %s sends the words of bursts %0d and %0d in one cycle", case_name,
                         other, burst));
    end
    play_end_cycle = start_cycle[burst_count-1] + 64 + MAX_IDLE_PER_BURST + MAX_PAYLOAD;
    if (last_word_cycle > play_end_cycle)
      play_end_cycle = last_word_cycle;

    current = -1;
    next_burst = 0;
    sent = 0;
    idles = 0;
    payload = 0;
    valid_cycles = 0;
    for (now = base; now <= play_end_cycle && !abort; now++) begin
      // Schedule word of this cycle
      word_index = -1;
      for (int burst = 0; burst < burst_count; burst++)
        if (word_cycle[burst] == now)
          word_index = burst;
      if (word_index >= 0) begin
        sched_valid = 1'b1;
        sched_data = event_word(word_index);
      end else begin
        drive_no_word();
      end

      // Samples of this cycle
      next_start = next_burst < burst_count ? start_cycle[next_burst] : play_end_cycle + 1000;
      if (next_burst < burst_count && now == start_cycle[next_burst]
          && event_valid_cycles(next_burst) > 0) begin
        if (current >= 0 && sent < valid_cycles && event_outcome(current) != OUTCOME_SHORT)
          fail($sformatf("burst %0d is cut by burst %0d after %0d of %0d valid cycles",
                         current, next_burst, sent, valid_cycles));
        current = next_burst;
        next_burst++;
        valid_cycles = event_valid_cycles(current);
        sent = 1;
        idles = 0;
        payload = valid_cycles == 64 ? $urandom_range(MAX_PAYLOAD) : 0;
        smp_valid = 1'b1;
        smp_start = 1'b1;
        smp_data = case_bursts[64*current];
        bursts_started++;
        note($sformatf("burst %0d starts (%s expected)", current,
                       outcome_name(event_outcome(current))));
      end else begin
        if (next_burst < burst_count && now == start_cycle[next_burst])
          next_burst++;
        if (current >= 0 && sent < valid_cycles) begin
          // Idle cycles inside a burst, only where the rest still fits before the next start
          if (idle_percent > 0 && idles < MAX_IDLE_PER_BURST
              && next_start - now > valid_cycles - sent + MAX_IDLE_PER_BURST
              && $urandom_range(99) < idle_percent) begin
            idles++;
            drive_idle();
            smp_start = 1'b0;
          end else begin
            smp_valid = 1'b1;
            smp_start = 1'b0;
            smp_data = case_bursts[64*current + sent];
            sent++;
            if (sent == 64)
              burst_last_cycle[current] = now;
          end
        end else if (current >= 0 && sent == 64 && payload > 0 && next_start - now > 2) begin
          payload--;
          smp_valid = 1'b1;
          smp_start = 1'b0;
          smp_data = random_word();
        end else begin
          drive_idle();
        end
      end
      @(negedge clk_core);
    end

    drive_idle();
    drive_no_word();
    smp_start = 1'b0;
    playing = 1'b0;
  endtask

  // Directed traffic, used only while no case plays
  task automatic send_word(input logic [23:0] word);
    @(negedge clk_core);
    sched_valid = 1'b1;
    sched_data = word;
    @(negedge clk_core);
    drive_no_word();
  endtask

  // With chained set, the burst starts in the cycle after the previous one's last
  task automatic send_custom(input int valid_cycles, input bit chained);
    if (!chained)
      @(negedge clk_core);
    for (int index = 0; index < valid_cycles; index++) begin
      smp_valid = 1'b1;
      smp_start = index == 0;
      smp_data = custom_words[index];
      @(negedge clk_core);
    end
    drive_idle();
    smp_start = 1'b0;
  endtask

  // Send the 64 custom words with valid held low for pause_cycles after word pause_after
  task automatic send_paused(input int pause_after, input int pause_cycles);
    @(negedge clk_core);
    for (int index = 0; index < 64; index++) begin
      smp_valid = 1'b1;
      smp_start = index == 0;
      smp_data = custom_words[index];
      @(negedge clk_core);
      if (index == pause_after) begin
        drive_idle();
        smp_start = 1'b0;
        repeat (pause_cycles) @(negedge clk_core);
      end
    end
    drive_idle();
    smp_start = 1'b0;
  endtask

  task automatic send_burst(input int valid_cycles);
    @(negedge clk_core);
    for (int index = 0; index < valid_cycles; index++) begin
      smp_valid = 1'b1;
      smp_start = index == 0;
      smp_data = random_word();
      @(negedge clk_core);
    end
    drive_idle();
    smp_start = 1'b0;
  endtask

endmodule
