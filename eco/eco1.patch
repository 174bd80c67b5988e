ECO 1: the loss counters stop at 0xFFFF and ID reads 0x50504502, in the RTL, model,
testbench, design description and documents. make eco1-source applies it with patch -p1 to a
copy of the project.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,13 +67,16 @@
     "data": [
       "tests/cases"
     ],
+    "defines": [
+      "PPE_CASE_FOLDER=\"tests/cases/\""
+    ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
       "+test=short_program +pclk_phase_ps=5100",
       "+test=schedule +idle=10 +ready=60 +apb_reset +phases=8 +pclk_phase_ps=4300",
-      "+test=drops +ready=50 +pclk_phase_ps=1700",
-      "+test=onu_repeat +pclk_phase_ps=6100",
+      "+test=drops +ready=50 +pclk_phase_ps=1700 +saturate=no_word",
+      "+test=onu_repeat +pclk_phase_ps=6100 +saturate=words_lost",
       "+test=swap +swap_pass=1 +pclk_phase_ps=900",
       "+test=swap +swap_pass=2 +pclk_phase_ps=3300",
       "+test=swap +swap_pass=3 +pclk_phase_ps=5700",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -209,7 +209,7 @@
    * - 0x000
      - ID
      - RO
-     - 0x50504501
+     - 0x50504502 (the low byte is the revision)
    * - 0x004
      - CTRL
      - RW
@@ -271,28 +271,28 @@
    * - 0x040
      - BURSTS_DONE
      - RO
-     - [15:0] records loaded into the record register by EMIT
+     - [15:0] records loaded into the record register by EMIT, wraps
    * - 0x044
      - DROP_OVERRUN
      - RO
-     - [15:0] bursts with no free half
+     - [15:0] bursts with no free half, stops at 0xFFFF
    * - 0x048
      - DROP_NO_WORD
      - RO
-     - [15:0] bursts with no schedule word in their window
+     - [15:0] bursts with no schedule word in their window, stops at 0xFFFF
    * - 0x04C
      - DROP_NO_SYNC
      - RO
-     - [15:0] bursts whose sync word was not found
+     - [15:0] bursts whose sync word was not found, stops at 0xFFFF
    * - 0x050
      - DROP_SHORT
      - RO
-     - [15:0] bursts cut by the next burst start
+     - [15:0] bursts cut by the next burst start, stops at 0xFFFF
    * - 0x054
      - WORDS_LOST
      - RO
      - [15:0] schedule words that no burst paired (replaced by a newer word, removed at a burst
-       start or aged out)
+       start or aged out), stops at 0xFFFF
    * - 0x058
      - SEQ_NUMBER
      - RO
@@ -337,7 +337,7 @@
      - when an APB write and a halting word (FLOW 3) meet in one ``clk_qtr`` cycle, the APB write
        decides the value
    * - counters
-     - COUNTER_CLEAR in the same cycle as an increment leaves the counter at 0
+     - COUNTER_CLEAR in the same cycle as an increment leaves the counter at 0, also at 0xFFFF
    * - record register
      - EMIT with the register full is ignored; the default program waits for the register first
    * - schedule queue
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -330,7 +330,11 @@
      - ``BURSTS_DONE``
      - EMIT loads the record into the record register
 
-Lost schedule words count in ``WORDS_LOST``. Each counter is 16 bits and wraps.
+Lost schedule words count in ``WORDS_LOST``. Each counter is 16 bits. The five loss counters
+(``DROP_NO_WORD``, ``DROP_OVERRUN``, ``DROP_SHORT``, ``DROP_NO_SYNC`` and ``WORDS_LOST``) stop at
+0xFFFF instead of wrapping, so 0xFFFF means 65,535 or more losses since the last clear.
+``BURSTS_DONE`` wraps, and you read it as the difference of two reads. ``COUNTER_CLEAR`` sets every
+counter to 0, and wins over an increment in the same cycle, at 0xFFFF too.
 
 Refinement pass
 ---------------
diff -ruN a/model/ppe_model.py b/model/ppe_model.py
--- a/model/ppe_model.py
+++ b/model/ppe_model.py
@@ -16,6 +16,10 @@
 # Passes a burst gets from the default program
 PASSES = 4
 
+# The loss counters stop at their top value, BURSTS_DONE wraps
+COUNTER_TOP = 0xFFFF
+LOSS_COUNTERS = ("DROP_OVERRUN", "DROP_NO_WORD", "DROP_NO_SYNC", "DROP_SHORT", "WORDS_LOST")
+
 # Idle cycles a bench may add inside a preamble, and the guard kept around each uncertain time
 IDLE_ALLOWANCE = 100
 GUARD = 64
@@ -46,6 +50,15 @@
     return (bound * 85 // 100, bound + hold)
 
 
+def counter_step(value, increment, clear=False, wraps=False):
+    """A 16-bit counter after one cycle. COUNTER_CLEAR wins over an increment, at the top too."""
+    if clear:
+        return 0
+    if wraps:
+        return (value + increment) & COUNTER_TOP
+    return min(value + increment, COUNTER_TOP)
+
+
 def newton_step(estimate, sums, mask):
     return solver.solve(estimate, sums, mask)
 
@@ -357,6 +370,6 @@
     counters["WORDS_LOST"] = queue.lost
     counters["SEQ_NUMBER"] = sequence
     for name in counters:
-        counters[name] &= 0xFFFF
+        counters[name] = counter_step(0, counters[name], wraps=name not in LOSS_COUNTERS)
     return CaseResult(bursts=results, records=records, counters=counters,
                       last_word_out=queue.last_out, steps=steps)
diff -ruN a/model/test_ppe_model.py b/model/test_ppe_model.py
--- a/model/test_ppe_model.py
+++ b/model/test_ppe_model.py
@@ -5,8 +5,8 @@
 
 from model.formats import DEFAULT_ESTIMATE, ScheduleWord
 from model.make_cases import SYNC_WORD, TRAINING, TRAINING_NEXT, replay_width
-from model.ppe_model import (AmbiguousCase, Config, Event, Outcome, burst_bound, latency_range,
-                             max_lead, run_case)
+from model.ppe_model import (COUNTER_TOP, AmbiguousCase, Config, Event, Outcome, burst_bound,
+                             counter_step, latency_range, max_lead, run_case)
 from model.stimulus import random_samples
 
 RNG = np.random.default_rng(12)
@@ -154,6 +154,31 @@
                                "DROP_NO_SYNC": 0, "DROP_SHORT": 1, "WORDS_LOST": 0, "SEQ_NUMBER": 6}
 
 
+def test_counter_top_and_clear():
+    print("checking the counter top, the step of 2 and the clear")
+    assert counter_step(0xFFFD, 1) == 0xFFFE
+    assert counter_step(0xFFFE, 1) == COUNTER_TOP
+    assert counter_step(0xFFFE, 2) == COUNTER_TOP
+    assert counter_step(0xFFFD, 2) == COUNTER_TOP
+    assert counter_step(COUNTER_TOP, 1) == COUNTER_TOP
+    assert counter_step(COUNTER_TOP, 0) == COUNTER_TOP
+    assert counter_step(COUNTER_TOP, 0, clear=True) == 0
+    assert counter_step(COUNTER_TOP, 2, clear=True) == 0
+    assert counter_step(17, 1, clear=True) == 0
+    assert counter_step(COUNTER_TOP, 1, wraps=True) == 0
+    assert counter_step(0xFFFE, 2, wraps=True) == 0
+
+
+def test_words_lost_stops_at_top():
+    print("checking that WORDS_LOST stops at 0xFFFF and BURSTS_DONE keeps counting")
+    # silent slots 3 cycles apart, each word replacing the one before
+    events = [Event(spacing=3, word=word(n % 64), lead=2) for n in range(COUNTER_TOP + 10)]
+    events.append(burst(FIRST, 500))
+    result = run(events)
+    assert result.counters["WORDS_LOST"] == COUNTER_TOP
+    assert result.counters["BURSTS_DONE"] == 1
+
+
 def test_no_sync_frees_half():
     events = [burst(FIRST, 600), burst(SPACING, 600), burst(SPACING, 600)]
     result = run_case(Config(sync_word=SYNC_WORD, threshold=129, training=TRAINING, width=WIDTH),
diff -ruN a/rtl/ppe_capture.sv b/rtl/ppe_capture.sv
--- a/rtl/ppe_capture.sv
+++ b/rtl/ppe_capture.sv
@@ -314,10 +314,10 @@
       drop_short   <= '0;
       drop_no_sync <= '0;
     end else begin
-      drop_overrun <= drop_overrun + 16'(check_overrun);
-      drop_no_word <= drop_no_word + 16'(check_no_word);
-      drop_short   <= drop_short + 16'(cut_short);
-      drop_no_sync <= drop_no_sync + 16'(finish && !finish_found);
+      drop_overrun <= drop_overrun + 16'(check_overrun && drop_overrun != 16'hFFFF);
+      drop_no_word <= drop_no_word + 16'(check_no_word && drop_no_word != 16'hFFFF);
+      drop_short   <= drop_short + 16'(cut_short && drop_short != 16'hFFFF);
+      drop_no_sync <= drop_no_sync + 16'(finish && !finish_found && drop_no_sync != 16'hFFFF);
     end
   end
 
diff -ruN a/rtl/ppe_config.sv b/rtl/ppe_config.sv
--- a/rtl/ppe_config.sv
+++ b/rtl/ppe_config.sv
@@ -65,7 +65,7 @@
   localparam logic [9:0] ADDRESS_WORDS_LOST     = 10'h015;
   localparam logic [9:0] ADDRESS_SEQ_NUMBER     = 10'h016;
 
-  localparam logic [31:0] IDENTITY = 32'h5050_4501;
+  localparam logic [31:0] IDENTITY = 32'h5050_4502;
 
   logic        request_seen;
   logic        capture;
diff -ruN a/rtl/ppe_sched_queue.sv b/rtl/ppe_sched_queue.sv
--- a/rtl/ppe_sched_queue.sv
+++ b/rtl/ppe_sched_queue.sv
@@ -109,7 +109,7 @@
     if (rst || clear_pending) begin
       words_lost <= '0;
     end else begin
-      words_lost <= words_lost + 16'(lost);
+      words_lost <= words_lost + 16'(lost && words_lost != 16'hFFFF);
     end
   end
 
diff -ruN a/tb/ppe_tb.sv b/tb/ppe_tb.sv
--- a/tb/ppe_tb.sv
+++ b/tb/ppe_tb.sv
@@ -2154,6 +2154,166 @@
     emit_full_checks();
   endtask
 
+  // Loss counters driven to 0xFFFF by real events
+  // Back-to-back burst starts with no schedule word add 1 to DROP_NO_WORD in every cycle. Back-to-
+  // back words each replace the word before and add 1 to WORDS_LOST in every cycle, and the last
+  // word ages out later.
+  localparam longint STREAM_TAIL = 600;
+  localparam int CLEAR_SLACK = 4;
+
+  longint saturation_events [COUNTER_COUNT];
+
+  task automatic check_saturation(string what);
+    for (int index = 0; index < COUNTER_COUNT; index++)
+      u_apb.read_check(counter_address(index), counter_value(index, saturation_events[index]),
+                       {counter_name(index), " ", what});
+  endtask
+
+  task automatic clear_saturation(string what);
+    u_apb.write(ADDR_COMMAND, COMMAND_COUNTER_CLEAR);
+    for (int index = 0; index < COUNTER_COUNT - 1; index++)
+      saturation_events[index] = 0;
+    check_saturation(what);
+  endtask
+
+  // Send count events of one counter, then wait until each of them has been counted
+  task automatic saturation_stream(int index, longint count);
+    if (index == COUNTER_NO_WORD) begin
+      u_stimulus.send_starts(count);
+      saturation_events[COUNTER_COUNT - 1] += count;
+      wait_core_cycles(10);
+    end else begin
+      u_stimulus.send_words(count);
+      wait_core_cycles(L_MAX + 10);
+    end
+    saturation_events[index] += count;
+  endtask
+
+  // From 0xFFFD, a word that ages out in the cycle in which the next word arrives: one loss. The
+  // next word's own age-out then takes the counter to the top.
+  task automatic words_lost_step_checks();
+    longint base;
+
+    @(negedge clk_core);
+    base = cycle + 10;
+    wait_until_cycle(base - 1);
+    u_stimulus.send_word(24'h000001);
+    wait_until_cycle(base + L_MAX - 1);
+    u_stimulus.send_word(24'hABCDEF);
+    wait_core_cycles(5);
+    saturation_events[COUNTER_WORDS_LOST] += 1;
+    check_saturation("after an age-out in the cycle of a new word, from 0xFFFD");
+    wait_core_cycles(L_MAX);
+    saturation_events[COUNTER_WORDS_LOST] += 1;
+    check_saturation("after the age-out of the new word");
+    note("WORDS_LOST counted one loss for an age-out in the cycle of a new word");
+  endtask
+
+  // Clear while the stream adds 1 in every cycle: every event after the clear counts, none before
+  task automatic clear_in_stream_checks(int index);
+    longint first;
+    longint count;
+    longint write_first;
+    longint write_last;
+    longint cleared;
+    logic [31:0] value;
+
+    @(negedge clk_core);
+    first = cycle + 2;
+    count = COUNTER_MAX + 4 + STREAM_TAIL;
+    fork
+      begin
+        if (index == COUNTER_NO_WORD)
+          u_stimulus.send_starts(count);
+        else
+          u_stimulus.send_words(count);
+      end
+      begin
+        wait_until_cycle(first + COUNTER_MAX + 4 + 100);
+        u_apb.read_check(counter_address(index), 32'hFFFF, {counter_name(index), " in the stream"});
+        write_first = cycle + 1;
+        u_apb.write(ADDR_COMMAND, COMMAND_COUNTER_CLEAR);
+        write_last = cycle + 1;
+      end
+    join
+    if (u_stimulus.stream_first_cycle != first
+        || u_stimulus.stream_last_cycle - write_last < STREAM_TAIL / 2)
+      fail($sformatf("stream from cycle %0d to %0d, the clear from %0d to %0d",
+                     u_stimulus.stream_first_cycle, u_stimulus.stream_last_cycle, write_first,
+                     write_last));
+    wait_core_cycles(10);
+    u_apb.read(counter_address(index), value);
+
+    // The last event that the clear removed
+    cleared = u_stimulus.stream_last_cycle - longint'(value);
+    if (value == 0 || value >= 32'hFFFF || cleared < write_first - CLEAR_SLACK
+        || cleared > write_last)
+      fail({$sformatf("%s reads %0d after a clear in mid-stream, so the clear removed the ",
+                      counter_name(index), value),
+            $sformatf("events up to cycle %0d, and the write ran from cycle %0d to %0d", cleared,
+                      write_first, write_last)});
+    note($sformatf("%s cleared in mid-stream at cycle %0d (write %0d to %0d), %0d counted after it",
+                   counter_name(index), cleared, write_first, write_last, value));
+    saturation_events[index] = longint'(value);
+    if (index == COUNTER_NO_WORD) begin
+      saturation_events[COUNTER_COUNT - 1] += count;
+    end else begin
+      wait_core_cycles(L_MAX);
+      saturation_events[index] += 1;
+    end
+    check_saturation("after a clear in mid-stream");
+  endtask
+
+  task automatic saturation_checks(int index);
+    logic [31:0] sequence_number;
+    string name;
+
+    name = counter_name(index);
+    u_records.mode = RECORDS_NONE;
+    wait_core_cycles(L_MAX + 10);
+    u_apb.read(ADDR_SEQ_NUMBER, sequence_number);
+    saturation_events = '{default: 0};
+    saturation_events[COUNTER_COUNT - 1] = longint'(sequence_number);
+    clear_saturation({"before ", name, " is driven to 0xFFFF"});
+
+    // Two below the top, one below, then the top
+    saturation_stream(index, COUNTER_MAX - 2);
+    check_saturation("two events below 0xFFFF");
+    note($sformatf("%s at 0xFFFD after %0d events", name, COUNTER_MAX - 2));
+    if (index == COUNTER_WORDS_LOST) begin
+      words_lost_step_checks();
+    end else begin
+      saturation_stream(index, 1);
+      check_saturation("one event below 0xFFFF");
+      saturation_stream(index, 1);
+    end
+    check_saturation("at 0xFFFF");
+
+    // Held at the top
+    saturation_stream(index, 1000);
+    check_saturation("after 1000 more events at 0xFFFF");
+    note($sformatf("%s held at 0xFFFF", name));
+
+    // Cleared at the top
+    clear_saturation("after COUNTER_CLEAR at 0xFFFF");
+    note($sformatf("%s cleared at 0xFFFF", name));
+
+    // Back to the top, then cleared in a cycle with an increment
+    clear_in_stream_checks(index);
+  endtask
+
+  // With +saturate=no_word or +saturate=words_lost, after the test
+  task automatic saturation_option();
+    string counter;
+    if (!$value$plusargs("saturate=%s", counter))
+      return;
+    case (counter)
+      "no_word":    saturation_checks(COUNTER_NO_WORD);
+      "words_lost": saturation_checks(COUNTER_WORDS_LOST);
+      default:      fail({"unknown counter +saturate=", counter});
+    endcase
+  endtask
+
   // Test selection
   initial begin : main
     #0;
@@ -2182,6 +2342,7 @@
       "reset_sweep":   test_reset_sweep();
       default:         fail({"unknown test ", test_name});
     endcase
+    saturation_option();
     finish_run();
   end
 
diff -ruN a/tb/ppe_tb_pkg.sv b/tb/ppe_tb_pkg.sv
--- a/tb/ppe_tb_pkg.sv
+++ b/tb/ppe_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_BURSTS_DONE    = 12'h040;
   localparam logic [11:0] ADDR_SEQ_NUMBER     = 12'h058;
 
-  localparam logic [31:0] ID_VALUE = 32'h5050_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5050_4502;
 
   // STATUS fields
   localparam int STATUS_HALTED       = 0;
@@ -100,6 +100,16 @@
 
   localparam int MAX_BURSTS = 32;
   localparam int COUNTER_COUNT = 7;
+  localparam int COUNTER_NO_WORD = 2;
+  localparam int COUNTER_WORDS_LOST = 5;
+  localparam longint COUNTER_MAX = 65535;
+
+  // Case folder, relative to where the bench runs
+`ifdef PPE_CASE_FOLDER
+  localparam string CASE_FOLDER = `PPE_CASE_FOLDER;
+`else
+  localparam string CASE_FOLDER = "tests/cases/";
+`endif
 
   // Case data
   string        case_name;
@@ -157,6 +167,16 @@
     return ADDR_BURSTS_DONE + 12'(4 * index);
   endfunction
 
+  // Register value after a number of events since the last clear: BURSTS_DONE wraps, the loss
+  // counters stop at 0xFFFF, SEQ_NUMBER has 8 bits
+  function automatic logic [31:0] counter_value(int index, longint events);
+    if (index == 0)
+      return 32'(events & 64'hFFFF);
+    if (index == COUNTER_COUNT - 1)
+      return 32'(events & 64'hFF);
+    return 32'(events < COUNTER_MAX ? events : COUNTER_MAX);
+  endfunction
+
   // Event fields
   function automatic logic [23:0] event_word(int burst);
     return case_events[burst][23:0];
@@ -333,13 +353,13 @@
     return 1;
   endfunction
 
-  // Load tests/cases/<name>/ into the arrays above
+  // Load the case folder <name>/ into the arrays above
   task automatic load_case(string name, bit with_training2);
     string folder;
     string files [5];
     int records;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     files = '{"config.memh", "bursts.memh", "events.memh", "expect.memh", "counts.memh"};
     foreach (files[index])
       if (!file_exists({folder, files[index]}))
diff -ruN a/tb/ppe_tb_stimulus.sv b/tb/ppe_tb_stimulus.sv
--- a/tb/ppe_tb_stimulus.sv
+++ b/tb/ppe_tb_stimulus.sv
@@ -27,6 +27,10 @@
   longint play_end_cycle;
   longint last_word_cycle;
 
+  // Port cycles of the last stream of starts or words
+  longint stream_first_cycle;
+  longint stream_last_cycle;
+
   initial begin
     smp_data = '0;
     smp_valid = 1'b0;
@@ -40,6 +44,8 @@
     bursts_started = 0;
     play_end_cycle = 0;
     last_word_cycle = 0;
+    stream_first_cycle = 0;
+    stream_last_cycle = 0;
   end
 
   function automatic logic [511:0] random_word();
@@ -252,6 +258,32 @@
     smp_start = 1'b0;
   endtask
 
+  // A burst start in each of count cycles, with zero samples
+  task automatic send_starts(input longint count);
+    @(negedge clk_core);
+    stream_first_cycle = port_cycle();
+    smp_data = '0;
+    smp_valid = 1'b1;
+    smp_start = 1'b1;
+    repeat (count) @(negedge clk_core);
+    stream_last_cycle = port_cycle() - 1;
+    drive_idle();
+    smp_start = 1'b0;
+  endtask
+
+  // A schedule word in each of count cycles
+  task automatic send_words(input longint count);
+    @(negedge clk_core);
+    stream_first_cycle = port_cycle();
+    sched_valid = 1'b1;
+    for (longint index = 0; index < count; index++) begin
+      sched_data = 24'(index);
+      @(negedge clk_core);
+    end
+    stream_last_cycle = port_cycle() - 1;
+    drive_no_word();
+  endtask
+
   task automatic send_burst(input int valid_cycles);
     @(negedge clk_core);
     for (int index = 0; index < valid_cycles; index++) begin
