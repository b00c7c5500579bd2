diff -ruN a/tb/slss_tb.sv b/tb/slss_tb.sv
--- a/tb/slss_tb.sv	2026-12-23 07:33:30.343067966 +0000
+++ b/tb/slss_tb.sv	2026-12-23 09:07:34.498386391 +0000
@@ -27,10 +27,11 @@
   localparam int ABORTED = 2;
   localparam int SAMPLE_DROPPED = 3;
   localparam int CRC_FAILED = 4;
+  localparam int SEARCH_OVERRUN = 6;
   localparam int SUBFRAME_ACTIVE = 10;
   localparam int RESULT_HELD = 11;
   localparam int CORE_RESET = 16;
-  localparam logic [31:0] STICKY = 32'h0000_003F;
+  localparam logic [31:0] STICKY = 32'h0000_007F;
   localparam logic [31:0] LIVE = 32'h0000_F300;
   localparam logic [31:0] ACTIVE = 32'(1) << SUBFRAME_ACTIVE;
   localparam logic [31:0] HELD = 32'(1) << RESULT_HELD;
@@ -130,15 +131,6 @@
   end
 
   initial begin
-    clk_rx = 1'b0;
-    #(rx_phase_ns);
-    forever begin
-      #(rx_period_ns / 2.0);
-      clk_rx = ~clk_rx;
-    end
-  end
-
-  initial begin
     clk_scan = 1'b0;
     forever begin
       #20.0;
@@ -227,6 +219,50 @@
     end
   end
 
+  // While rx_pace is set, clk_rx rises a quarter period after a clk_core edge
+  // and stays high for two cycles, so each sample reaches the core in a known
+  // cycle and eight spacings of at least 4 cycles give the exact spacing of
+  // the decimated samples.
+  int rx_pace [8] = '{default: 0};
+  int rx_early_pace [8] = '{default: 0};
+  int rx_early_group = -1;
+
+  function automatic int rx_spacing(input int unsigned index);
+    if (rx_early_group >= 0 && index > 0 && int'((index - 1) / 8) == rx_early_group)
+      return rx_early_pace[(index - 1) % 8];
+    return rx_pace[index % 8];
+  endfunction
+
+  initial begin
+    int spacing;
+    real low_ns;
+    clk_rx = 1'b0;
+    #(rx_phase_ns);
+    low_ns = rx_period_ns / 2.0;
+    forever begin
+      spacing = rx_spacing(rx_taken);
+      if (spacing == 0) begin
+        #(low_ns);
+        clk_rx = 1'b1;
+        #(rx_period_ns / 2.0);
+        clk_rx = 1'b0;
+        low_ns = rx_period_ns / 2.0;
+      end else begin
+        repeat (spacing - 2)
+          @(posedge clk_core);
+        #(period_ns / 4.0);
+        clk_rx = 1'b1;
+        repeat (2)
+          @(posedge clk_core);
+        #(period_ns / 4.0);
+        clk_rx = 1'b0;
+
+        // a free edge after paced ones keeps at least the nominal period
+        low_ns = rx_period_ns - 2.0 * period_ns;
+      end
+    end
+  end
+
   function automatic int file_length(ref logic [31:0] words [SAMPLE_WORDS]);
     for (int line = 0; line < SAMPLE_WORDS; line++)
       if (words[line] == 32'hFFFF_FFFF)
@@ -549,8 +585,8 @@
     expect_register(ERROR_COUNT, '1, {16'(sample_dropped), 16'(aborted)}, {what, ", ERROR_COUNT"});
   endtask
 
-  task automatic expect_sticky(input logic [5:0] sticky, input string what);
-    expect_register(STATUS, STICKY, {26'd0, sticky}, {what, ", sticky STATUS bits"});
+  task automatic expect_sticky(input logic [6:0] sticky, input string what);
+    expect_register(STATUS, STICKY, {25'd0, sticky}, {what, ", sticky STATUS bits"});
   endtask
 
   task automatic expect_live(input logic [1:0] mode, input logic [3:0] gates, input string what);
@@ -1313,6 +1349,7 @@
                 live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED), 2000,
                 "stream_break: abort after a gap", status);
     expect_register(ERROR_COUNT, '1, 32'd1, "stream_break: one abort after a gap");
+    expect_sticky(7'(1 << ABORTED), "stream_break: abort by a gap alone");
     $display("stream_break: aborted by a gap at raw sample %0d", rx_taken);
 
     // rst_rx_n for 20 us during demodulation of a replay
@@ -1334,6 +1371,7 @@
                 live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED), 2000,
                 "stream_break: abort after rst_rx_n", status);
     expect_register(ERROR_COUNT, '1, 32'd2, "stream_break: two aborts after rst_rx_n");
+    expect_sticky(7'(1 << ABORTED), "stream_break: abort by rst_rx_n alone");
     $display("stream_break: aborted by rst_rx_n");
     if (results != 0 || strobes != 0)
       fail("stream_break: an aborted subframe gave a result or a strobe");
@@ -1353,17 +1391,27 @@
     break_while_decoding(end_raw);
     overflow_between_windows();
     overflow_while_demodulating(end_raw);
+    overflow_alone();
+    overrun_while_demodulating();
+    overrun_spacing();
+    core_reset_in_overrun();
+    overrun_with_clear();
   endtask
 
-  // samples at twice the rate, faster than the receive FIFO is read
-  task automatic overflow(input int samples);
-    real period;
-    period = rx_period_ns;
+  // free-running samples at another clk_rx period for a while
+  task automatic fast_samples(input int samples, input real period);
+    real nominal;
+    nominal = rx_period_ns;
     @(posedge clk_rx);
-    rx_period_ns = period / 2.0;
+    rx_period_ns = period;
     repeat (samples)
       @(posedge clk_rx);
-    rx_period_ns = period;
+    rx_period_ns = nominal;
+  endtask
+
+  // samples at twice the rate, faster than the receive FIFO is read
+  task automatic overflow(input int samples);
+    fast_samples(samples, rx_period_ns / 2.0);
   endtask
 
   // acquisition again from a fresh raw count, with the sticky bits cleared
@@ -1412,16 +1460,10 @@
                 "stream_break: demodulation before an overflow", status);
     if (rx_taken + 800 > end_raw)
       fail("stream_break: demodulation was seen only near the subframe's end");
-    // Samples at twice the rate overrun the search's 56-cycle schedule, whose output the
-    // specification leaves undefined until the stream break, so the design's assertions are
-    // held off until the abort and the outcome is judged at the ports.
-    $assertoff;
     overflow(400);
     wait_status(LIVE | ACTIVE | HELD | STICKY,
-                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED),
-                2000, "stream_break: abort after an overflow", status);
-    wait_core(200);
-    $asserton;
+                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED) |
+                status_bit(SEARCH_OVERRUN), 2000, "stream_break: abort after an overflow", status);
     read_register(ERROR_COUNT, counts);
     $display("stream_break: %0d samples dropped of 400 at twice the rate", counts[31:16]);
     if (counts[15:0] != 16'd4)
@@ -1436,6 +1478,271 @@
     expect_live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE, "stream_break, gates after an overflow");
   endtask
 
+  // counts read before a step, for the changes that it must make
+  task automatic read_counts(output logic [31:0] confirms, output logic [31:0] sent, output logic [31:0] errors_now);
+    read_register(CONFIRM_COUNT, confirms);
+    read_register(RESULT_COUNT, sent);
+    read_register(ERROR_COUNT, errors_now);
+  endtask
+
+  task automatic expect_count_change(input logic [31:0] confirms, input logic [31:0] sent, input logic [31:0] aborts,
+                                     input int accepted, input int results_sent, input int aborted, input string what);
+    expect_register(CONFIRM_COUNT, '1, confirms + 32'(accepted), {what, ", CONFIRM_COUNT"});
+    expect_register(RESULT_COUNT, '1, sent + 32'(results_sent), {what, ", RESULT_COUNT"});
+    expect_register(ERROR_COUNT, 32'h0000_FFFF, aborts + 32'(aborted), {what, ", abort count"});
+  endtask
+
+  function automatic void clear_monitor();
+    results = 0;
+    payload_beats = 0;
+    strobes = 0;
+  endfunction
+
+  // returns after the clk_rx edge that leaves rx_taken at this place in its
+  // group of eight
+  task automatic wait_phase(input int phase);
+    do begin
+      @(posedge clk_rx);
+      #0.1;
+    end while (rx_taken % 8 != phase);
+  endtask
+
+  // The burst at 10 ns starts once raw sample 8k + 7 is written into the
+  // receive FIFO and fills it within about four reads, so the drop comes
+  // before eight more samples can make an early decimated sample.
+  task automatic overflow_alone();
+    logic [31:0] status;
+    logic [31:0] confirms;
+    logic [31:0] sent;
+    logic [31:0] counts;
+    logic [31:0] after;
+    restart_acquisition();
+    clear_monitor();
+    start_stream("stream_break");
+    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
+                "stream_break: demodulation before a short overflow", status);
+    read_counts(confirms, sent, counts);
+    wait_phase(0);
+    fast_samples(32, 10.0);
+    wait_status(LIVE | ACTIVE | HELD | STICKY,
+                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED),
+                2000, "stream_break: abort by a short overflow alone", status);
+    wait_core(3000);
+    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
+                    live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SAMPLE_DROPPED),
+                    "stream_break: a short overflow leaves the search without an overrun");
+    expect_count_change(confirms, sent, counts, 0, 0, 1, "stream_break, short overflow");
+    read_register(ERROR_COUNT, after);
+    $display("stream_break: %0d samples dropped of 32 at 10 ns", after[31:16] - counts[31:16]);
+    if (after[31:16] == counts[31:16] || after[31:16] - counts[31:16] > 16'd32)
+      fail($sformatf("stream_break: %0d samples counted dropped of 32 sent at 10 ns", after[31:16] - counts[31:16]));
+    if (results != 0 || strobes != 0)
+      fail("stream_break: a subframe aborted by a short overflow gave a result or a strobe");
+  endtask
+
+  // a replay that starts in the running stream at a raw index that is a
+  // multiple of 8, with the expected subframe start moved by as much
+  task automatic replay_in_stream(input string name, output int unsigned base);
+    load_case(name);
+    wait_phase(7);
+    stream_position = 0;
+    base = rx_taken + 1;
+    expected_beats[0][44:21] = expected_beats[0][44:21] + 24'(base / 8);
+    $display("%s: replayed from raw sample %0d", name, base);
+  endtask
+
+  // At 1.5 times the rate every decimated sample is still evaluated. At 1.75
+  // times the search is overrun while the receive FIFO still keeps up, so the
+  // overrun alone aborts the subframe.
+  task automatic overrun_while_demodulating();
+    logic [31:0] status;
+    logic [31:0] confirms;
+    logic [31:0] sent;
+    logic [31:0] counts;
+    int unsigned base;
+    restart_acquisition();
+    clear_monitor();
+    start_stream("stream_break");
+    wait_status(live(2'd0, GATE_DEMOD) | ACTIVE, live(2'd0, GATE_DEMOD) | ACTIVE, 100000,
+                "stream_break: demodulation before samples above the rate", status);
+    read_counts(confirms, sent, counts);
+    fast_samples(800, rx_period_ns / 1.5);
+    expect_register(STATUS, ACTIVE | STICKY, ACTIVE,
+                    "stream_break: samples at 1.5 times the rate keep the subframe and overrun nothing");
+    fast_samples(1600, rx_period_ns / 1.75);
+    wait_status(LIVE | ACTIVE | HELD | STICKY,
+                live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(ABORTED) | status_bit(SEARCH_OVERRUN),
+                2000, "stream_break: abort by an overrun alone", status);
+    expect_register(ERROR_COUNT, '1, counts + 32'd1,
+                    "stream_break: one abort and no dropped sample at 1.75 times the rate");
+    expect_register(CONFIRM_COUNT, '1, confirms, "stream_break: no confirmation above the rate");
+    expect_register(RESULT_COUNT, '1, sent, "stream_break: no result above the rate");
+    if (results != 0 || strobes != 0)
+      fail("stream_break: a subframe aborted by an overrun gave a result or a strobe");
+
+    // the rate right again, with no reset
+    replay_in_stream("stream_break", base);
+    decode_one("stream_break, at the rate again after an overrun", 400000);
+    expect_count_change(confirms, sent, counts, 1, 1, 1, "stream_break, decode after an overrun");
+    expect_sticky(7'(1 << RESULT_SENT) | 7'(1 << ABORTED) | 7'(1 << SEARCH_OVERRUN),
+                  "stream_break, decode after an overrun");
+    if (results != 1 || strobes != 1)
+      fail($sformatf("stream_break: %0d results and %0d strobes after an overrun, expected one of each", results,
+                     strobes));
+  endtask
+
+  // decimated samples exactly 39 cycles apart, the least that the search
+  // takes, decode as at the nominal rate, and 38 cycles overrun the search
+  task automatic overrun_spacing();
+    logic [31:0] status;
+    logic [31:0] confirms;
+    logic [31:0] sent;
+    logic [31:0] counts;
+    restart_acquisition();
+    clear_monitor();
+    read_counts(confirms, sent, counts);
+    rx_pace = '{5, 5, 5, 5, 5, 5, 5, 4};
+    start_stream("stream_break");
+    decode_one("stream_break, decimated samples 39 cycles apart", 200000);
+    expect_count_change(confirms, sent, counts, 1, 1, 0, "stream_break, 39 cycles apart");
+    expect_register(ERROR_COUNT, 32'hFFFF_0000, counts, "stream_break: no dropped sample at 39 cycles apart");
+    expect_sticky(7'(1 << RESULT_SENT), "stream_break, 39 cycles apart");
+    if (results != 1 || strobes != 1)
+      fail($sformatf("stream_break: %0d results and %0d strobes at 39 cycles apart, expected one of each", results,
+                     strobes));
+
+    // one cycle less, with no subframe in progress
+    set_enable(1'b0);
+    wait_status(LIVE, live(MODE_OFF, 4'd0), 100, "stream_break: off before 38 cycles apart", status);
+    rx_pace = '{5, 5, 5, 5, 5, 5, 4, 4};
+    set_enable(1'b1);
+    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200,
+                "stream_break: acquisition at 38 cycles apart", status);
+    wait_status(status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN), 20000,
+                "stream_break: overrun at 38 cycles apart", status);
+    expect_register(STATUS, LIVE | ACTIVE | HELD | STICKY,
+                    live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE) | status_bit(RESULT_SENT) |
+                    status_bit(SEARCH_OVERRUN), "stream_break: 38 cycles apart with no subframe in progress");
+    expect_count_change(confirms, sent, counts, 1, 1, 0, "stream_break, 38 cycles apart");
+  endtask
+
+  // nominal pacing, 60 cycles a decimated sample
+  task automatic pace_nominal();
+    rx_pace = '{8, 7, 8, 7, 8, 7, 8, 7};
+  endtask
+
+  // Called just after the edge that takes the first sample of a group of
+  // eight. The next eight edges come within total cycles, and due is the cycle
+  // of the last of them, which writes an early phase 7 sample into the FIFO.
+  task automatic early_group(input int total, output int unsigned due);
+    for (int step = 0; step < 8; step++)
+      rx_early_pace[step] = total / 8 + int'(step < total % 8);
+    rx_early_group = int'((rx_taken - 1) / 8);
+    due = core_cycle + total;
+  endtask
+
+  // window of 128 decimated samples refilled after a flush, with margin
+  localparam int REFILL_RAW = 1120;
+
+  // rst_core_n alone with SEARCH_OVERRUN set and an early sample in flight;
+  // after the release every sample comes early, and none of the first 128 may
+  // overrun the search
+  task automatic core_reset_in_overrun();
+    logic [31:0] status;
+    int unsigned due;
+    int unsigned released;
+    pace_nominal();
+    wait_raw(rx_taken + REFILL_RAW);
+    expect_register(STATUS, status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN),
+                    "stream_break: SEARCH_OVERRUN before rst_core_n");
+    wait_phase(1);
+    early_group(34, due);
+    while (core_cycle < due + 14)
+      @(posedge clk_core);
+    #3.1;
+    rst_core_n = 1'b0;
+    rx_pace = '{5, 5, 5, 5, 5, 5, 4, 4};
+    #400.0;
+    @(posedge clk_core);
+    #2.3;
+    rst_core_n = 1'b1;
+    released = rx_taken;
+    repeat (10)
+      @(posedge clk_axi);
+    expect_register(STATUS, STICKY | status_bit(CORE_RESET), 32'd0,
+                    "stream_break: STATUS after rst_core_n in an overrun");
+    expect_counts(0, 0, 0, 0, 0, 0, "stream_break, after rst_core_n in an overrun");
+    wait_status(LIVE, live(MODE_ACQUISITION, GATE_SEARCH | GATE_CAPTURE), 200,
+                "stream_break: acquisition after rst_core_n in an overrun", status);
+    wait_raw(released + 8 * 100);
+    expect_sticky(7'd0, "stream_break: 100 early decimated samples after rst_core_n");
+    wait_status(status_bit(SEARCH_OVERRUN), status_bit(SEARCH_OVERRUN), 20000,
+                "stream_break: overrun again after rst_core_n", status);
+  endtask
+
+  // The clear acts a fixed number of cycles after its write and the overrun a
+  // fixed number after the early edge, but neither delay is specified to the
+  // cycle. The writes therefore step one cycle at a time across a range that
+  // holds their meeting, and the bit must read set up to some offset, the
+  // clear in the overrun's own cycle included, and clear after it.
+  localparam int CLEAR_FIRST = 5;
+  localparam int CLEAR_LAST = 18;
+
+  task automatic overrun_with_clear();
+    logic [31:0] status;
+    logic [1:0] response;
+    int unsigned due;
+    int unsigned performed;
+    int axi_parity;
+    bit set_at [CLEAR_LAST + 1];
+    int boundary;
+
+    // the groups of eight follow the raw index, which restarts with the receive path
+    restart_acquisition();
+    pace_nominal();
+    start_stream("no_signal");
+    axi_tick();
+    axi_parity = int'(core_cycle % 2);
+    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
+      write_register(COMMAND, 32'h1);
+      expect_sticky(7'd0, $sformatf("stream_break: cleared before the overrun at offset %0d", offset));
+      wait_raw(rx_taken + REFILL_RAW);
+
+      // the write is performed on a clk_axi edge, so the group takes one
+      // cycle more when the offset needs the other phase
+      wait_phase(1);
+      if (int'((core_cycle + 34 + offset) % 2) == axi_parity)
+        early_group(34, due);
+      else
+        early_group(35, due);
+      performed = due + offset;
+      axi_tick();
+      while (core_cycle + 4 < performed)
+        axi_tick();
+      if (core_cycle + 4 != performed)
+        fail($sformatf("stream_break: CLEAR_STATUS cannot be placed at offset %0d", offset));
+      axi_write(COMMAND, 32'h1, 4'hF, response);
+      wait_core(200);
+      read_status(status);
+      set_at[offset] = status[SEARCH_OVERRUN];
+      $display("stream_break: CLEAR_STATUS %0d cycles after the early edge leaves SEARCH_OVERRUN %0d", offset,
+               status[SEARCH_OVERRUN]);
+    end
+
+    boundary = CLEAR_FIRST - 1;
+    while (boundary < CLEAR_LAST && set_at[boundary + 1])
+      boundary = boundary + 1;
+    if (boundary < CLEAR_FIRST)
+      fail("stream_break: SEARCH_OVERRUN reads clear after the earliest CLEAR_STATUS of the sweep");
+    if (boundary == CLEAR_LAST)
+      fail("stream_break: SEARCH_OVERRUN reads set after the latest CLEAR_STATUS of the sweep");
+    for (int offset = boundary + 1; offset <= CLEAR_LAST; offset++)
+      if (set_at[offset])
+        fail($sformatf("stream_break: SEARCH_OVERRUN set after a CLEAR_STATUS %0d cycles after the early edge, clear at %0d",
+                       offset, boundary + 1));
+    pace_nominal();
+  endtask
+
   // window seen open or closed within 4 raw samples after the one due
   task automatic expect_window_change(input int unsigned due, input bit open, input string what);
     logic [31:0] status;
@@ -1876,7 +2183,7 @@
     if (test_name == "workload")
       rx_period_ns = 7.5 * core_period();
     if (test_name == "stream_break")
-      watchdog_ms = 16.0;
+      watchdog_ms = 24.0;
     $display("test %s, clk_core %0.3f ns", test_name, period_ns);
     power_on();
     load_noise();
