// Testbench constants and case data

package ppe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_COMMAND        = 12'h00C;
  localparam logic [11:0] ADDR_SYNC_LO        = 12'h010;
  localparam logic [11:0] ADDR_SYNC_HI        = 12'h014;
  localparam logic [11:0] ADDR_SYNC_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_PRE_ADDR       = 12'h020;
  localparam logic [11:0] ADDR_PRE_DATA_LO    = 12'h024;
  localparam logic [11:0] ADDR_PRE_DATA_HI    = 12'h028;
  localparam logic [11:0] ADDR_UCODE_ADDR     = 12'h030;
  localparam logic [11:0] ADDR_UCODE_LO       = 12'h034;
  localparam logic [11:0] ADDR_UCODE_HI       = 12'h038;
  localparam logic [11:0] ADDR_SEQ_PC         = 12'h03C;
  localparam logic [11:0] ADDR_BURSTS_DONE    = 12'h040;
  localparam logic [11:0] ADDR_SEQ_NUMBER     = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h5050_4501;

  // STATUS fields
  localparam int STATUS_HALTED       = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_ACTIVE_BANK  = 2;
  localparam int STATUS_BUSY         = 3;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0031;

  // COMMAND bits
  localparam logic [31:0] COMMAND_SWAP          = 32'h1;
  localparam logic [31:0] COMMAND_SEED_CLEAR    = 32'h2;
  localparam logic [31:0] COMMAND_COUNTER_CLEAR = 32'h4;

  // Built width of the block, and the bounds that follow from it
  localparam int REPLAY_WIDTH       = 1;
  localparam int PASS_CYCLES        = (1024 + REPLAY_WIDTH - 1) / REPLAY_WIDTH;
  localparam int LATENCY_BOUND      = 4 * PASS_CYCLES + 552;
  localparam int S_MIN              = LATENCY_BOUND;
  localparam int BUDGET_TOTAL       = 4 * PASS_CYCLES + 440;
  localparam int L_MAX_RAW          = 128 * ((S_MIN - 64) / 128);
  localparam int L_MAX              = L_MAX_RAW < 2048 ? L_MAX_RAW : 2048;
  localparam int RELEASE_CYCLES     = 48;
  localparam int CORE_RESET_CYCLES  = 16;
  localparam int APB_RESET_CYCLES   = 4;
  localparam int APB_READY_CYCLES   = 12;

  // Default microcode program
  localparam int PROGRAM_LENGTH = 6;
  localparam logic [47:0] DEFAULT_PROGRAM [PROGRAM_LENGTH] = '{
    48'h0000_0000_0080,
    48'h0000_0083_0D00,
    48'h0000_0004_0180,
    48'h0000_0F08_0242,
    48'h0000_0000_0280,
    48'h0000_0070_0120
  };

  // A program that takes each ready burst, reads its seed and emits it with no pass
  localparam int SHORT_PROGRAM_LENGTH = 4;
  localparam logic [47:0] SHORT_PROGRAM [SHORT_PROGRAM_LENGTH] = '{
    48'h0000_0000_0080,
    48'h0000_0003_0100,
    48'h0000_0000_0280,
    48'h0000_0060_0020
  };

  localparam int STATUS_PC = 8;

  // Program steps in program.memh
  localparam int STEP_STORE      = 1;
  localparam int STEP_SEQ_PC     = 2;
  localparam int STEP_RUN        = 3;
  localparam int STEP_HALT       = 4;
  localparam int STEP_STOP       = 5;
  localparam int STEP_STOP_SOLVE = 6;
  localparam int STEP_STOP_IDLE  = 7;
  localparam int STEP_RESUME     = 8;
  localparam int MAX_STEPS       = 255;

  // Estimate of an ONU with no seed: J = identity
  localparam logic [127:0] DEFAULT_ESTIMATE = (128'd128 << 48) | (128'd128 << 108);

  // Expected outcomes in events.memh
  localparam int OUTCOME_RECORD  = 0;
  localparam int OUTCOME_NO_WORD = 1;
  localparam int OUTCOME_OVERRUN = 2;
  localparam int OUTCOME_SHORT   = 3;
  localparam int OUTCOME_NO_SYNC = 4;
  localparam int OUTCOME_SILENT  = 5;

  // What the record checker does with est_ transfers: nothing may come, compare with the
  // case, compare with records that the bench predicts itself, or ignore
  typedef enum int {RECORDS_NONE, RECORDS_CHECK, RECORDS_DIRECT, RECORDS_IGNORE} records_mode_t;

  localparam int MAX_BURSTS = 32;
  localparam int COUNTER_COUNT = 7;

  // Case data
  string        case_name;
  logic [63:0]  case_config    [0:131];
  logic [511:0] case_bursts    [0:MAX_BURSTS*64-1];
  logic [63:0]  case_events    [0:MAX_BURSTS-1];
  logic [159:0] case_expect    [0:MAX_BURSTS-1];
  logic [31:0]  case_counts    [0:COUNTER_COUNT-1];
  logic [63:0]  case_training2 [0:128];
  logic [63:0]  case_steps     [0:MAX_STEPS];
  int           step_count;
  int           burst_count;
  int           record_count;
  int           record_burst   [0:MAX_BURSTS-1];
  int           burst_sequence [0:MAX_BURSTS-1];

  // Port cycles of each burst, filled in by the stimulus
  longint       burst_start_cycle [0:MAX_BURSTS-1];
  longint       burst_last_cycle  [0:MAX_BURSTS-1];

  // A burst that the bench builds itself
  logic [511:0] custom_words [0:63];

  // clk_core posedges since time 0; read only at a negedge
  longint       cycle;

  // Run state
  bit           keep_going;
  int           failures;
  string        first_failure;

  // Middle of refinement pass 1 to 4 in the latency budget, from the last preamble cycle
  function automatic int pass_middle(int pass);
    return 16 + (pass - 1) * (PASS_CYCLES + 104) + (PASS_CYCLES + 24) / 2;
  endfunction

  // Middle of the solve after pass 1 to 4 in the latency budget, from the last preamble cycle
  function automatic int solve_middle(int pass);
    return 16 + pass * (PASS_CYCLES + 104) - 40;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      0: return "BURSTS_DONE";
      1: return "DROP_OVERRUN";
      2: return "DROP_NO_WORD";
      3: return "DROP_NO_SYNC";
      4: return "DROP_SHORT";
      5: return "WORDS_LOST";
      default: return "SEQ_NUMBER";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_BURSTS_DONE + 12'(4 * index);
  endfunction

  // Event fields
  function automatic logic [23:0] event_word(int burst);
    return case_events[burst][23:0];
  endfunction

  function automatic int event_lead(int burst);
    return int'(case_events[burst][35:24]);
  endfunction

  function automatic int event_spacing(int burst);
    return int'(case_events[burst][51:36]);
  endfunction

  function automatic int event_outcome(int burst);
    return int'(case_events[burst][55:52]);
  endfunction

  function automatic int event_valid_cycles(int burst);
    return int'(case_events[burst][63:56]);
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_RECORD:  return "record";
      OUTCOME_NO_WORD: return "no schedule word";
      OUTCOME_OVERRUN: return "overrun";
      OUTCOME_SHORT:   return "short";
      OUTCOME_NO_SYNC: return "no sync";
      OUTCOME_SILENT:  return "silent slot";
      default:         return "unknown outcome";
    endcase
  endfunction

  function automatic string describe_record(logic [159:0] record);
    return $sformatf("tag %h seq %0d slot %0d onu %0d estimate %h",
                     record[159:144], record[143:136], record[135:134], record[133:128],
                     record[127:0]);
  endfunction

  function automatic void note(string text);
    $display("bench: %0.1f us: %s", $realtime / 1000.0, text);
  endfunction

  // Report a failure and end the run unless +keep_going was given
  task automatic fail(string reason);
    $display("bench: %0.1f us: error: %s", $realtime / 1000.0, reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    if (!keep_going)
      finish_run();
  endtask

  task automatic finish_run();
    if (failures > 0) begin
      $display("bench: %0d error(s), the first: %s", failures, first_failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Copy a case burst into custom_words, later by shift symbols, with random symbols ahead
  function automatic void build_shifted(int burst, int shift);
    int source;
    for (int symbol = 0; symbol < 1024; symbol++) begin
      source = symbol - shift;
      if (source >= 0 && source < 1024)
        custom_words[symbol / 16][32*(symbol % 16) +: 32] =
          case_bursts[64*burst + source / 16][32*(source % 16) +: 32];
      else
        custom_words[symbol / 16][32*(symbol % 16) +: 32] = $urandom();
    end
  endfunction

  function automatic void build_random();
    for (int symbol = 0; symbol < 1024; symbol++)
      custom_words[symbol / 16][32*(symbol % 16) +: 32] = $urandom();
  endfunction

  // Sync metric M(p) of the custom burst at p = 0 to 447
  function automatic void custom_metrics(logic [63:0] sync, output int metrics [448]);
    logic [3:0] signs [0:462];
    logic [31:0] sample;
    int real_part;
    int imaginary_part;
    logic received_i;
    logic received_q;
    logic sync_i;
    logic sync_q;

    for (int symbol = 0; symbol < 463; symbol++) begin
      sample = custom_words[symbol / 16][32*(symbol % 16) +: 32];
      signs[symbol] = {sample[31], sample[23], sample[15], sample[7]};
    end
    for (int p = 0; p < 448; p++) begin
      metrics[p] = 0;
      for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++) begin
          real_part = 32;
          imaginary_part = 0;
          for (int k = 0; k < 16; k++) begin
            received_i = signs[p + k][2*a];
            received_q = signs[p + k][2*a + 1];
            sync_i = sync[4*k + 2*b];
            sync_q = sync[4*k + 2*b + 1];
            real_part -= 2 * ((received_i ^ sync_i) + (received_q ^ sync_q));
            imaginary_part += 2 * (received_i ^ sync_q) - 2 * (received_q ^ sync_i);
          end
          metrics[p] += (real_part < 0 ? -real_part : real_part)
                        + (imaginary_part < 0 ? -imaginary_part : imaginary_part);
        end
    end
  endfunction

  // Peak of the sync metric over p = 0 to 447, and its first position
  function automatic void custom_peak(logic [63:0] sync, output int peak, output int position);
    int metrics [448];
    custom_metrics(sync, metrics);
    peak = -1;
    position = 0;
    for (int p = 0; p < 448; p++)
      if (metrics[p] > peak) begin
        peak = metrics[p];
        position = p;
      end
  endfunction

  // Turn the signs {Q, I} of a symbol by quarter turns of +90 degrees: j(x + jy) = -y + jx
  function automatic logic [1:0] turn_signs(logic [1:0] signs, int quarter);
    case (quarter & 3)
      0:       return signs;
      1:       return {signs[0], ~signs[1]};
      2:       return ~signs;
      default: return {~signs[0], signs[1]};
    endcase
  endfunction

  // Sync word with the X part of another and Y = X turned by 90 degrees
  function automatic logic [63:0] quarter_sync(logic [63:0] sync);
    logic [63:0] word;
    for (int k = 0; k < 16; k++) begin
      word[4*k +: 2] = sync[4*k +: 2];
      word[4*k + 2 +: 2] = turn_signs(sync[4*k +: 2], 1);
    end
    return word;
  endfunction

  // Random burst with the X part of the sync word at one position, turned by quarter_x quarters
  // in received X and by quarter_y in received Y, at the nominal amplitude
  function automatic void build_turned(logic [63:0] sync, int position, int quarter_x,
                                       int quarter_y);
    logic [1:0] x_signs;
    logic [1:0] y_signs;
    logic [31:0] sample;

    build_random();
    for (int k = 0; k < 16; k++) begin
      x_signs = turn_signs(sync[4*k +: 2], quarter_x);
      y_signs = turn_signs(sync[4*k +: 2], quarter_y);
      sample = {y_signs[1] ? 8'hC0 : 8'h40, y_signs[0] ? 8'hC0 : 8'h40,
                x_signs[1] ? 8'hC0 : 8'h40, x_signs[0] ? 8'hC0 : 8'h40};
      custom_words[(position + k) / 16][32*((position + k) % 16) +: 32] = sample;
    end
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Load tests/cases/<name>/ into the arrays above
  task automatic load_case(string name, bit with_training2);
    string folder;
    string files [5];
    int records;

    folder = {"tests/cases/", name, "/"};
    files = '{"config.memh", "bursts.memh", "events.memh", "expect.memh", "counts.memh"};
    foreach (files[index])
      if (!file_exists({folder, files[index]}))
        fail({"missing case file ", folder, files[index]});

    // Fill with all ones first, so that a short file shows up below
    foreach (case_config[index])
      case_config[index] = '1;
    foreach (case_bursts[index])
      case_bursts[index] = '1;
    foreach (case_events[index])
      case_events[index] = '1;
    foreach (case_expect[index])
      case_expect[index] = '1;
    foreach (case_counts[index])
      case_counts[index] = '1;
    $readmemh({folder, "config.memh"}, case_config);
    $readmemh({folder, "bursts.memh"}, case_bursts);
    $readmemh({folder, "events.memh"}, case_events);
    $readmemh({folder, "expect.memh"}, case_expect);
    $readmemh({folder, "counts.memh"}, case_counts);

    // Check sizes and outcomes
    case_name = name;
    burst_count = int'(case_config[2][15:0]);
    record_count = int'(case_config[3][15:0]);
    if (case_config[131] === '1 || case_config[2][63:16] !== '0 || case_config[3][63:16] !== '0)
      fail({"config.memh of ", name, " is short or malformed"});
    if (burst_count < 1 || burst_count > MAX_BURSTS)
      fail($sformatf("case %s has %0d bursts, the bench takes 1 to %0d", name, burst_count,
                     MAX_BURSTS));
    if (case_events[burst_count-1] === '1)
      fail({"events.memh of ", name, " is short"});
    if (case_counts[COUNTER_COUNT-1] === '1)
      fail({"counts.memh of ", name, " is short"});
    records = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      burst_sequence[burst] = burst == 0 ? 0
                              : burst_sequence[burst-1] + (event_valid_cycles(burst-1) > 0);
      if (case_bursts[64*burst + 63] === '1)
        fail($sformatf("bursts.memh of %s has no data for burst %0d", name, burst));
      if (event_outcome(burst) > OUTCOME_SILENT
          || (event_outcome(burst) == OUTCOME_SILENT) != (event_valid_cycles(burst) == 0))
        fail($sformatf("events.memh of %s: burst %0d has outcome %0d", name, burst,
                       event_outcome(burst)));
      if (event_outcome(burst) == OUTCOME_RECORD && event_valid_cycles(burst) > 0) begin
        record_burst[records] = burst;
        records++;
      end
    end
    if (records != record_count)
      fail($sformatf("case %s lists %0d records but %0d bursts with outcome record", name,
                     record_count, records));
    if (record_count > 0 && case_expect[record_count-1] === '1)
      fail({"expect.memh of ", name, " is short"});

    // Second training set and the burst of the swap
    if (with_training2) begin
      if (!file_exists({folder, "training2.memh"}))
        fail({"missing case file ", folder, "training2.memh"});
      foreach (case_training2[index])
        case_training2[index] = '1;
      $readmemh({folder, "training2.memh"}, case_training2);
      if (case_training2[128] === '1 || int'(case_training2[128]) >= burst_count)
        fail({"training2.memh of ", name, " is short or names no burst"});
    end

    // Program steps, where the case runs a program of its own
    step_count = 0;
    if (file_exists({folder, "program.memh"})) begin
      foreach (case_steps[index])
        case_steps[index] = '1;
      $readmemh({folder, "program.memh"}, case_steps);
      step_count = int'(case_steps[0]);
      if (step_count < 1 || step_count > MAX_STEPS || case_steps[step_count] === '1)
        fail({"program.memh of ", name, " is short or malformed"});
    end
    note($sformatf("case %s loaded: %0d bursts, %0d records, %0d program steps", name,
                   burst_count, record_count, step_count));
  endtask

endpackage
