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
  logic [3:0] record_mask [0:MAX_BURSTS-1];

  // Progress
  int  expected_index;
  int  transfers;
  int  worst_latency;
  int  worst_burst;
  int  held_cycles_seen;

  // Port state of the previous cycle
  logic         previous_valid;
  logic         previous_transfer;
  logic [159:0] previous_data;
  longint       appear_cycle;
  int           hold_left;
  logic [7:0]   previous_sequence;

  // Estimate that each ONU's seed entry holds, from the records seen
  logic [127:0] onu_seed [0:63];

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
  // Start comparing with the loaded case; the seeds are taken as cleared
  function automatic void expect_case(int offset);
    mode = RECORDS_CHECK;
    seq_offset = offset;
    expected_index = 0;
    worst_latency = 0;
    worst_burst = -1;
    foreach (record_mask[index])
      record_mask[index] = 4'hF;
    foreach (onu_seed[onu])
      onu_seed[onu] = DEFAULT_ESTIMATE;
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
    if (record_mask[expected_index] != 4'hF) begin
      check_masked(record, expected, record_mask[expected_index]);
    end else if (record !== expected) begin
      note($sformatf("  got      %s", describe_record(record)));
      note($sformatf("  expected %s", describe_record(expected)));
      fail($sformatf("record %0d (burst %0d) differs from the model", expected_index, burst));
    end else begin
      latency = appear_cycle - burst_last_cycle[burst];
      if (burst_last_cycle[burst] > 0 && latency > worst_latency) begin
        worst_latency = int'(latency);
        worst_burst = burst;
      end
      note($sformatf("burst %0d record ok (seq %0d, latency %0d cycles)", burst,
                     record[143:136], latency));
    end
    onu_seed[record[133:128]] = record[127:0];
    expected_index++;
  endtask

  // A solve mask other than 15: the header as in the case, and every field outside the mask
  // as the ONU's seed
  task automatic check_masked(logic [159:0] record, logic [159:0] expected, logic [3:0] mask);
    logic [127:0] seed;
    logic [127:0] keep;
    string changed;

    seed = onu_seed[record[133:128]];
    keep = {mask[3] ? 80'h0 : ~80'h0, mask[2] ? 16'h0 : ~16'h0, mask[1] ? 16'h0 : ~16'h0,
            mask[0] ? 16'h0 : ~16'h0};
    if (record[159:128] !== expected[159:128] || (record[127:0] & keep) !== (seed & keep)) begin
      note($sformatf("  got      %s", describe_record(record)));
      note($sformatf("  seed     %h, mask %h", seed, mask));
      fail($sformatf("record %0d (burst %0d) under mask %h changed a field outside the mask",
                     expected_index, record_burst[expected_index], mask));
    end else begin
      changed = "";
      if (record[15:0] !== seed[15:0])
        changed = {changed, " tau"};
      if (record[31:16] !== seed[31:16])
        changed = {changed, " freq"};
      if (record[47:32] !== seed[47:32])
        changed = {changed, " phase"};
      if (record[127:48] !== seed[127:48])
        changed = {changed, " J"};
      note($sformatf("burst %0d record ok under mask %h (changed:%s)", record_burst[expected_index],
                     mask, changed == "" ? " none" : changed));
    end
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
