// Estimate port driver and record checker

module ppe_tb_records
  import ppe_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [159:0] est_data,
  input  logic         est_valid,
  output logic         est_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Options, set by the bench
  records_mode_t mode;
  bit  armed;
  int  ready_percent;
  int  hold_record;
  int  hold_cycles;
  int  seq_offset;

  // Progress
  int  expected_index;
  int  transfers;
  int  worst_latency;
  int  worst_burst;
  int  first_latency;
  int  held_cycles_seen;

  // Port state of the previous cycle
  logic         previous_valid;
  logic         previous_transfer;
  logic [159:0] previous_data;
  longint       appear_cycle;
  int           hold_left;
  logic [7:0]   previous_sequence;

  // Port cycle in which each burst's record appeared
  longint       record_cycle [0:MAX_BURSTS-1];

  // Core reset window in port cycles
  bit     reset_low;
  longint fall_cycle;
  longint rise_cycle;

  initial begin
    est_ready = 1'b0;
    mode = RECORDS_IGNORE;
    armed = 1'b0;
    ready_percent = 100;
    hold_record = -1;
    hold_cycles = 0;
    seq_offset = 0;
    expected_index = 0;
    transfers = 0;
    worst_latency = 0;
    worst_burst = -1;
    first_latency = 0;
    held_cycles_seen = 0;
    direct_count = 0;
    previous_valid = 1'b0;
    previous_transfer = 1'b0;
    previous_data = '0;
    appear_cycle = 0;
    hold_left = 0;
    previous_sequence = '0;
    reset_low = 1'b0;
    fall_cycle = 0;
    rise_cycle = -1000;
  end

  // Start comparing with the loaded case
  function automatic void expect_case(int offset);
    mode = RECORDS_CHECK;
    seq_offset = offset;
    expected_index = 0;
    worst_latency = 0;
    worst_burst = -1;
    first_latency = 0;
    foreach (record_cycle[index])
      record_cycle[index] = 0;
  endfunction

  // Records that the bench predicts, for RECORDS_DIRECT
  logic [159:0] direct_records [0:511];
  int           direct_count;

  function automatic void expect_direct();
    mode = RECORDS_DIRECT;
    expected_index = 0;
    direct_count = 0;
  endfunction

  function automatic void push_direct(logic [159:0] record);
    direct_records[direct_count] = record;
    direct_count++;
  endfunction

  task automatic check_direct(logic [159:0] record);
    if (expected_index >= direct_count)
      fail($sformatf("record %0d with %0d expected: %s", expected_index, direct_count,
                     describe_record(record)));
    else if (record !== direct_records[expected_index]) begin
      note($sformatf("  got      %s", describe_record(record)));
      note($sformatf("  expected %s", describe_record(direct_records[expected_index])));
      fail($sformatf("record %0d differs from the prediction", expected_index));
    end
    expected_index++;
  endtask

  function automatic logic [159:0] expected_record(int index);
    logic [159:0] record;
    record = case_expect[index];
    record[143:136] = record[143:136] + 8'(seq_offset);
    return record;
  endfunction

  task automatic check_record(logic [159:0] record);
    logic [159:0] expected;
    logic [23:0] own;
    int burst;
    longint latency;

    if (expected_index >= record_count) begin
      fail($sformatf("record %0d of case %s, which has %0d: %s", expected_index, case_name,
                     record_count, describe_record(record)));
      return;
    end
    expected = expected_record(expected_index);
    burst = record_burst[expected_index];

    // Every smp_start takes a sequence number, so dropped bursts leave a gap
    if (record[143:136] !== 8'(burst_sequence[burst] + seq_offset))
      fail($sformatf("record %0d (burst %0d) has sequence number %0d, expected %0d",
                     expected_index, burst, record[143:136],
                     8'(burst_sequence[burst] + seq_offset)));
    if (expected_index > 0 && record[143:136] != previous_sequence + 8'd1)
      note($sformatf("sequence gap of %0d before burst %0d",
                     record[143:136] - previous_sequence - 8'd1, burst));
    previous_sequence = record[143:136];
    record_cycle[burst] = appear_cycle;

    // The tag, slot and ONU must be those of the burst's own schedule word
    own = event_word(burst);
    if (record[159:144] !== own[23:8] || record[135:128] !== own[7:0])
      fail({$sformatf("record %0d (burst %0d) carries tag %h slot %0d onu %0d, ", expected_index,
                      burst, record[159:144], record[135:134], record[133:128]),
            $sformatf("but its burst's word has tag %h slot %0d onu %0d", own[23:8], own[7:6],
                      own[5:0])});
    if (record !== expected) begin
      note($sformatf("  got      %s", describe_record(record)));
      note($sformatf("  expected %s", describe_record(expected)));
      fail($sformatf("record %0d (burst %0d) differs from the model", expected_index, burst));
    end else begin
      latency = appear_cycle - burst_last_cycle[burst];
      if (burst_last_cycle[burst] > 0 && latency > worst_latency) begin
        worst_latency = int'(latency);
        worst_burst = burst;
      end
      if (burst_last_cycle[burst] > 0 && expected_index == 0)
        first_latency = int'(latency);
      note($sformatf("burst %0d record ok (seq %0d, latency %0d cycles)", burst,
                     record[143:136], latency));
    end
    expected_index++;
  endtask

  always @(negedge clk_core) begin
    longint now;
    bit appear;
    bit transfer;

    now = cycle + 1;

    // Core reset window
    if (rst_core_n === 1'b0 && !reset_low) begin
      reset_low = 1'b1;
      fall_cycle = now;
    end
    if (rst_core_n === 1'b1 && reset_low) begin
      reset_low = 1'b0;
      rise_cycle = now;
    end
    if (armed && ((reset_low && now >= fall_cycle + 3)
                  || (!reset_low && now <= rise_cycle + RELEASE_CYCLES))
        && est_valid !== 1'b0)
      fail($sformatf("est_valid is %b while the core is in reset", est_valid));

    if (armed && $isunknown(est_valid))
      fail($sformatf("est_valid is %b", est_valid));
    if (armed && est_valid === 1'b1 && $isunknown(est_data))
      fail($sformatf("est_data is %h with est_valid 1", est_data));

    // Ready for this cycle
    appear = est_valid === 1'b1 && (!previous_valid || previous_transfer);
    if (appear) begin
      appear_cycle = now;
      if (mode == RECORDS_CHECK && expected_index == hold_record)
        hold_left = hold_cycles;
    end
    if (hold_left > 0) begin
      est_ready = 1'b0;
      hold_left--;
      if (est_valid === 1'b1)
        held_cycles_seen++;
    end else begin
      est_ready = $urandom_range(99) < ready_percent;
    end
    transfer = est_valid === 1'b1 && est_ready;

    if (appear && armed && mode == RECORDS_NONE)
      fail($sformatf("record with none expected: %s", describe_record(est_data)));

    // A record stays, unchanged, until it is taken
    if (armed && !reset_low && previous_valid === 1'b1 && !previous_transfer) begin
      if (est_valid !== 1'b1)
        fail("est_valid fell before the record was taken");
      else if (est_data !== previous_data)
        fail($sformatf("est_data changed while est_valid was 1 and est_ready 0: %h to %h",
                       previous_data, est_data));
    end

    if (transfer) begin
      transfers++;
      if (mode == RECORDS_CHECK)
        check_record(est_data);
      else if (mode == RECORDS_DIRECT)
        check_direct(est_data);
    end

    previous_valid = est_valid === 1'b1 && !reset_low;
    previous_transfer = transfer;
    previous_data = est_data;
  end

endmodule
