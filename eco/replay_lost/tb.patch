diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 04:10:35.315738515 +0000
+++ b/tb/README.rst	2026-12-26 04:10:35.320650060 +0000
@@ -140,13 +140,27 @@
        at minimum length lands on each sample parity and is followed word by
        word through the block that holds the jump. ``SLIP`` moves the output
        between ``expect_frozen_even`` and ``expect_frozen_odd``. The recovery
-       of the specification runs as written. Then a 3-pass replay at symbol
-       2,500 on ``stream_offset`` with LMS and loop on, and after a restart a
-       1-pass replay at symbol 2,000 whose return is watched as well. The
-       1-pass replay runs again with I and Q swapped, which makes the carrier
-       offset and the phase advance negative. The run ends with all of
-       ``replay_return``.
-     - DR-3, DR-12, DR-13
+       of the specification runs as written. The replay loss flag of release
+       1.1 follows. A FIFO overflow (``rx_fclk`` at 10 ns for 2 us) and an
+       ``rx_rst_n`` pulse in mid-replay must each set ``REPLAY_LOST`` in the
+       first read that shows ``REPLAY_BUSY`` at 0, and overflows just before
+       and just after a replay must not. ``irq`` must follow bit 4 of
+       ``IRQ_ENABLE``, a write of 1 clears the bit, writes of 0 leave it, and a
+       refused ``REPLAY`` changes nothing. After ``hresetn`` a lost replay is
+       flagged when it ends after the first snapshot and not when it ends
+       before it. ``core_rst_n`` falls in each of the 8 ``hclk`` cycles of the
+       snapshot period, which back-to-back ``ERROR_POWER`` reads locate. In
+       mid-replay it must set the flag, and a write of 1 in the cycle of the
+       set must leave it set. With no replay running, after a lost replay, it
+       must not set the flag. ``REPLAY`` is refused while ``rx_rst_n`` is held,
+       and ``rx_rst_n`` for 1 us from just before a ``REPLAY`` must give either
+       ERROR or a replay that ends lost. Then a 3-pass replay at symbol 2,500
+       on ``stream_offset`` with LMS and loop on, and after a restart a 1-pass
+       replay at symbol 2,000 whose return is watched as well. The 1-pass
+       replay runs again with I and Q swapped, which makes the carrier offset
+       and the phase advance negative. The run ends with all of
+       ``replay_return``. Every clean replay must leave ``REPLAY_LOST`` at 0.
+     - DR-3, DR-12, DR-13, RL-1 to RL-5
    * - ``replay_return``
      - Replays of 1, 2 and 3 passes on ``stream_offset`` at 62.5 MS/s,
        starting at symbols 1,800, 2,160, 2,500, 2,820 and 3,180. Each of the
@@ -173,6 +187,8 @@
        slave, wait states on commands, ``CONFIG_PENDING``, refused commands,
        pass count 0, every sticky bit with ``irq`` and write-1-to-clear,
        ``CORE_IN_RESET``, and the configuration sent again after either reset.
+       ``IRQ_ENABLE`` reads back 5 bits, and bit 4 alone gives no ``irq``
+       while ``REPLAY_LOST`` is clear.
        A write to ``ID`` in the first cycle after ``hresetn`` must end with
        ERROR. ``hburst``, ``hprot`` and ``hmastlock`` are random on every
        transfer. At the end, with traffic stopped, the first transfer after
@@ -389,6 +405,12 @@
   convergence at 62.5 MS/s and the RTL's own assertions.
 * Wrapping of ``FIFO_OVERFLOWS``, ``METRIC_DROPS`` and ``ERROR_POWER``, pass
   counts above 3, and the snapshot period.
+* A FIFO drop or an ``rx_fclk`` reset within 20 core cycles of either end of
+  a replay. The converter port cannot place a drop in a given core cycle, and
+  the specification leaves the outcome there open.
+* ``FIFO_OVERFLOW``, ``TIMING_LOST``, ``METRIC_DROP`` and ``CONFIG_PENDING``
+  while ``core_rst_n`` is held. A snapshot in flight as the core enters
+  reset can show the counts that the reset clears.
 * That a command written after a configuration write waits for it, and that
   the core keeps its old ``CTRL`` and ``MU`` until a new configuration
   arrives after ``hresetn``. Of the old configuration only the loop gains are
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv	2026-12-26 04:10:35.316071949 +0000
+++ b/tb/demod_tb.sv	2026-12-26 04:10:35.320550363 +0000
@@ -28,6 +28,7 @@
   localparam int TIMING_LOST = 1;
   localparam int CMD_DROPPED = 2;
   localparam int METRIC_DROP = 3;
+  localparam int REPLAY_LOST = 4;
   localparam int REPLAY_BUSY = 8;
   localparam int RECORD_FULL = 9;
   localparam int CORE_IN_RESET = 10;
@@ -333,8 +334,20 @@
     end
   endtask
 
+  task automatic expect_replay_lost(input bit expected, input string what);
+    bit [31:0] status;
+    read_status(status);
+    if (status[REPLAY_LOST] !== expected)
+      fail($sformatf("%s: REPLAY_LOST %0b, expected %0b (STATUS %08h)", what, status[REPLAY_LOST], expected, status));
+  endtask
+
+  task automatic expect_irq(input bit expected, input string what);
+    repeat (2) @(posedge hclk);
+    if (irq !== expected) fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
+  endtask
+
   task automatic clear_sticky();
-    write_register(STATUS, 32'hF);
+    write_register(STATUS, 32'h1F);
   endtask
 
   task automatic wait_config();
@@ -347,7 +360,7 @@
     bit [31:0] data;
     repeat (20) @(posedge hclk);
     read_status(data);
-    if (data[3:0] != 0) fail($sformatf("%s: sticky STATUS bits %04b set", what, data[3:0]));
+    if (data[4:0] != 0) fail($sformatf("%s: sticky STATUS bits %05b set", what, data[4:0]));
     expect_register(FIFO_OVERFLOWS, 0, what);
     expect_register(METRIC_DROPS, 0, what);
   endtask
@@ -564,7 +577,7 @@
     model_ctrl = {30'b0, loop_allowed & 1'($urandom), lms_allowed & 1'($urandom)};
     model_mu = $urandom_range(15);
     model_gain = {20'b0, 4'($urandom), 4'b0, 4'($urandom)};
-    model_irq = $urandom_range(15);
+    model_irq = $urandom_range(31);
     model_tap_addr = $urandom_range(255);
     write_register(CTRL, model_ctrl | ($urandom & 32'hFFFF_FFFC));
     write_register(MU, model_mu | ($urandom & 32'hFFFF_FFF0));
diff -ruN a/tb/demod_tb_tests.svh b/tb/demod_tb_tests.svh
--- a/tb/demod_tb_tests.svh	2026-12-26 04:10:35.316136901 +0000
+++ b/tb/demod_tb_tests.svh	2026-12-26 04:10:35.320257735 +0000
@@ -110,6 +110,7 @@
     longint pair;
     bit [31:0] status;
     wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
+    write_register(STATUS, 1 << REPLAY_LOST);
     run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
     watch_replay(passes, what, peak);
     done = $realtime;
@@ -129,6 +130,7 @@
     end
     read_status(status);
     if (status[FIFO_OVERFLOW]) fail($sformatf("%s: FIFO_OVERFLOW set by a replay", what));
+    if (status[REPLAY_LOST]) fail($sformatf("%s: REPLAY_LOST set by a clean replay", what));
     expect_register(FIFO_OVERFLOWS, 0, what);
   endtask
 
@@ -202,8 +204,8 @@
     if (!status[TIMING_LOST]) fail($sformatf("%s: TIMING_LOST not set after rx_rst_n", what));
     if (status[FIFO_OVERFLOW]) fail($sformatf("%s: FIFO_OVERFLOW set by rx_rst_n", what));
     repeat (2) @(posedge hclk);
-    if (irq !== |(status[3:0] & enable[3:0]))
-      fail($sformatf("%s: irq %0b with STATUS %04b and IRQ_ENABLE %04b", what, irq, status[3:0], enable[3:0]));
+    if (irq !== |(status[4:0] & enable[4:0]))
+      fail($sformatf("%s: irq %0b with STATUS %05b and IRQ_ENABLE %05b", what, irq, status[4:0], enable[4:0]));
 
     follow_restart(first, old_pair, odd, sample_pair(sample) + HEAD, what);
   endtask
@@ -234,6 +236,7 @@
   // replay is held to that, because after longer replays the model itself can lose lock.
   task automatic replay_under_adaptation(input int passes, input bit watch_return, input string what,
                                          output realtime done);
+    bit [31:0] status;
     real previous;
     real peak;
     real returned;
@@ -243,6 +246,7 @@
     wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
     read_error_power(previous);
     expect_converged(previous, {what, ": before the replay"});
+    write_register(STATUS, 1 << REPLAY_LOST);
     run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
     watch_replay(passes, what, peak);
     done = $realtime;
@@ -269,6 +273,8 @@
     step($sformatf("%s: ERROR_POWER 700 symbols after the return %0.2f times the value before", what, after / previous));
     if (after > 2.0 * previous)
       fail($sformatf("%s: ERROR_POWER after the return %0.2f times its value before the replay", what, after / previous));
+    read_status(status);
+    if (status[REPLAY_LOST]) fail($sformatf("%s: REPLAY_LOST set by a clean replay", what));
   endtask
 
   task automatic test_workload();
@@ -514,6 +520,377 @@
     if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set with rx_fclk at 13.340 ns");
   endtask
 
+  // Replay loss flag
+  localparam bit [31:0] CORE_RESET_BITS = (1 << REPLAY_LOST) | (1 << CMD_DROPPED) | (1 << REPLAY_BUSY) | (1 << RECORD_FULL)
+                                        | (1 << CORE_IN_RESET);
+
+  task automatic overflow_burst(input real length_ns);
+    u_rx.set_free(10.0, 0.5);
+    #(length_ns);
+    u_rx.set_free(16.0, 0.5);
+  endtask
+
+  task automatic start_replay(input string what, output realtime start);
+    bit [31:0] status;
+    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
+    clear_sticky();
+    run_command(REPLAY, 0, 1, {what, ": REPLAY 1"});
+    start = $realtime;
+    read_status(status);
+    if (!status[REPLAY_BUSY]) fail($sformatf("%s: REPLAY_BUSY clear right after the REPLAY transfer", what));
+  endtask
+
+  // Return the first STATUS read that shows the replay ended
+  task automatic finish_replay(input realtime start, input string what, output bit [31:0] status);
+    real busy_us;
+    do begin
+      read_status(status);
+      if ($realtime - start > pass_ns() + 5000.0) begin
+        fail($sformatf("%s: replay still busy after %0.1f us", what, ($realtime - start) / 1000.0));
+        return;
+      end
+    end while (status[REPLAY_BUSY]);
+    busy_us = ($realtime - start) / 1000.0;
+    if (busy_us < (pass_ns() - 1000.0) / 1000.0 || busy_us > (pass_ns() + 1500.0) / 1000.0)
+      fail($sformatf("%s: replay of 1 pass busy for %0.2f us, expected %0.2f us", what, busy_us, pass_ns() / 1000.0));
+  endtask
+
+  task automatic expect_lost_at_end(input bit [31:0] status, input bit expected, input string what);
+    if (status[REPLAY_LOST] !== expected)
+      fail($sformatf("%s: REPLAY_LOST %0b in the first read that shows the replay ended, expected %0b (STATUS %08h)",
+                     what, status[REPLAY_LOST], expected, status));
+  endtask
+
+  // Find the hclk edge of the last status snapshot from back-to-back ERROR_POWER reads
+  task automatic last_snapshot_edge(output realtime taken);
+    u_ahb.clear();
+    for (int n = 0; n < 16; n++) u_ahb.add(2, 1, 0, ERROR_POWER, 3'd2, 0);
+    u_ahb.start(0);
+    taken = -1.0;
+    for (int n = 1; n < 16; n++)
+      if (u_ahb.list_rdata[n] != u_ahb.list_rdata[n - 1]) taken = u_ahb.list_end[n] - 20.0;
+  endtask
+
+  // Assert core_rst_n just after the hclk edge that lies a number of cycles into the snapshot period.
+  // Snapshots follow each other every 8 hclk cycles, so offsets 0 to 7 meet every phase of the handshake.
+  task automatic assert_core_reset_at(input int offset, input string what);
+    realtime taken;
+    realtime target;
+    last_snapshot_edge(taken);
+    if (taken < 0.0) begin
+      fail($sformatf("%s: ERROR_POWER unchanged over 16 hclk cycles, no snapshot found", what));
+      taken = $realtime;
+    end
+    target = taken + 20.0 * (16 + offset) + 1.0;
+    while (target < $realtime) target += 160.0;
+    #(target - $realtime);
+    core_rst_n = 0;
+  endtask
+
+  task automatic replay_loss_steps();
+    bit [31:0] status;
+    bit [31:0] held;
+    bit [31:0] data;
+    bit [31:0] keeps [4];
+    bit error;
+    int waits;
+    int accepted_in_row;
+    int refused;
+    int same_cycle;
+    int next_cycle;
+    realtime start;
+
+    step("replay loss: rx_fclk at 10 ns for 2 us in mid-replay, irq enabled for REPLAY_LOST alone");
+    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
+    start_replay("overflow", start);
+    #3000;
+    overflow_burst(2000.0);
+    #1000;
+    read_status(status);
+    if (!status[REPLAY_BUSY]) fail("overflow: replay over before the check in mid-replay");
+    if (!status[FIFO_OVERFLOW]) fail("overflow: FIFO_OVERFLOW clear after rx_fclk ran at 10 ns");
+    if (status[REPLAY_LOST] || irq) fail("overflow: REPLAY_LOST or irq set before the replay ended");
+    finish_replay(start, "overflow", status);
+    expect_lost_at_end(status, 1, "overflow");
+    expect_irq(1, "overflow");
+    read_register(FIFO_OVERFLOWS, data);
+    step($sformatf("overflow: %0d pairs dropped during the replay", data));
+    if (data == 0) fail("overflow: FIFO_OVERFLOWS still 0");
+
+    step("replay loss: REPLAY refused on the record that the return restarted");
+    command(REPLAY, 0, 1, error, waits);
+    if (!error) begin
+      fail("REPLAY accepted right after a return");
+      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
+    end
+    repeat (40) @(posedge hclk);
+    expect_replay_lost(1, "refused REPLAY with the flag set");
+
+    step("replay loss: irq from REPLAY_LOST only with IRQ_ENABLE bit 4, then write-1-to-clear");
+    write_register(STATUS, 32'hF);
+    read_status(status);
+    if (status[4:0] != 5'b10000) fail($sformatf("sticky bits %05b after clearing bits 3:0, expected 10000", status[4:0]));
+    write_register(IRQ_ENABLE, 32'hF);
+    expect_irq(0, "REPLAY_LOST with IRQ_ENABLE 0x0F");
+    write_register(IRQ_ENABLE, 32'h1F);
+    expect_irq(1, "REPLAY_LOST with IRQ_ENABLE 0x1F");
+    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
+    expect_irq(1, "REPLAY_LOST with IRQ_ENABLE 0x10");
+    keeps = '{32'h0, 32'hF, 32'hF00, 32'hF0F};
+    foreach (keeps[n]) begin
+      write_register(STATUS, keeps[n]);
+      expect_replay_lost(1, $sformatf("after a write of %08h to STATUS", keeps[n]));
+    end
+    write_register(STATUS, 1 << REPLAY_LOST);
+    expect_replay_lost(0, "after a write of 00000010 to STATUS");
+    expect_irq(0, "after REPLAY_LOST was cleared");
+    command(REPLAY, 0, 1, error, waits);
+    if (!error) begin
+      fail("REPLAY accepted before the record refilled");
+      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
+    end
+    repeat (40) @(posedge hclk);
+    expect_replay_lost(0, "refused REPLAY with the flag clear");
+
+    step("replay loss: FIFO overflows just before a clean replay and just after its return");
+    overflow_burst(2000.0);
+    #1000;
+    read_status(status);
+    if (!status[FIFO_OVERFLOW]) fail("overflow before the replay: FIFO_OVERFLOW clear");
+    start_replay("clean replay between overflows", start);
+    finish_replay(start, "clean replay between overflows", status);
+    fork
+      overflow_burst(2000.0);
+      begin
+        expect_lost_at_end(status, 0, "clean replay between overflows");
+        if (status[FIFO_OVERFLOW]) fail("clean replay between overflows: FIFO_OVERFLOW set by the replay");
+      end
+    join
+    #1000;
+    repeat (40) @(posedge hclk);
+    read_status(status);
+    if (!status[FIFO_OVERFLOW]) fail("overflow after the return: FIFO_OVERFLOW clear");
+    if (status[REPLAY_LOST]) fail("overflows outside a clean replay set REPLAY_LOST");
+
+    step("replay loss: rx_rst_n for 128 ns in mid-replay");
+    start_replay("rx_rst_n", start);
+    #3000;
+    u_rx.pulse_reset(RX_RESET_NS, link_odd, 0.0);
+    #1000;
+    read_status(status);
+    if (!status[REPLAY_BUSY]) fail("rx_rst_n: replay over before the check in mid-replay");
+    if (!status[TIMING_LOST]) fail("rx_rst_n: TIMING_LOST clear");
+    if (status[REPLAY_LOST]) fail("rx_rst_n: REPLAY_LOST set before the replay ended");
+    finish_replay(start, "rx_rst_n", status);
+    expect_lost_at_end(status, 1, "rx_rst_n in mid-replay");
+    expect_irq(1, "rx_rst_n in mid-replay");
+
+    step("replay loss: hresetn after an overflow in mid-replay, the replay runs on and ends lost");
+    start_replay("hresetn", start);
+    #2000;
+    overflow_burst(2000.0);
+    #500;
+    read_status(status);
+    if (!status[FIFO_OVERFLOW] || !status[REPLAY_BUSY]) fail($sformatf("hresetn: STATUS %08h before the reset", status));
+    pulse_hresetn();
+    read_status(status);
+    if (status[4:0] != 0) fail($sformatf("hresetn: sticky bits %05b right after the release", status[4:0]));
+    expect_register(IRQ_ENABLE, 0, "hresetn in mid-replay");
+    wait_config();
+    read_status(status);
+    if (!status[REPLAY_BUSY]) fail("hresetn: REPLAY_BUSY clear, the replay did not run on");
+    if (status[REPLAY_LOST]) fail("hresetn: REPLAY_LOST set before the replay ended");
+    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
+    finish_replay(start, "hresetn", status);
+    expect_lost_at_end(status, 1, "overflow before hresetn in the same replay");
+    expect_irq(1, "overflow before hresetn in the same replay");
+
+    // Three lost replays since the last core reset leave the core's toggle at 1, against the
+    // reference of 0 that a reset gives the slave
+    step("replay loss: hresetn with no replay running, then the first snapshot after the release");
+    pulse_hresetn();
+    wait_config();
+    repeat (40) @(posedge hclk);
+    read_status(status);
+    if (status[4:0] != 0) fail($sformatf("first snapshot after hresetn: sticky bits %05b, expected none", status[4:0]));
+
+    // Hold hresetn from 600 ns before the end of a lost replay to 400 ns after it, so that the
+    // replay ends before the first snapshot after the release
+    step("replay loss: hresetn across the end of a lost replay");
+    start_replay("hresetn across the end", start);
+    #2000;
+    overflow_burst(2000.0);
+    #(start + pass_ns() - 600.0 - $realtime);
+    @(posedge hclk);
+    #1;
+    hresetn = 0;
+    #1000;
+    hresetn = 1;
+    wait_config();
+    repeat (40) @(posedge hclk);
+    read_status(status);
+    if (status[REPLAY_BUSY] || status[4:0] != 0)
+      fail($sformatf("lost replay that ended during hresetn: STATUS %08h, expected no sticky bit and no replay", status));
+    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
+
+    // Check the bits that a core reset defines while it is held. Mask the count bits and
+    // CONFIG_PENDING, because a snapshot in flight as the core enters reset can carry the counts
+    // that the reset clears, and the configuration is sent again only after the release.
+    step("replay loss: core_rst_n in mid-replay in each hclk cycle of the snapshot period");
+    for (int offset = 0; offset < 8; offset++) begin
+      string what;
+      what = $sformatf("core_rst_n in mid-replay, %0d hclk cycles after a snapshot", offset);
+      start_replay(what, start);
+      #2000;
+      assert_core_reset_at(offset, what);
+      #300;
+      read_status(held);
+      if ((held & CORE_RESET_BITS) != ((1 << REPLAY_LOST) | (1 << CORE_IN_RESET)))
+        fail($sformatf("%s: STATUS %08h, expected REPLAY_LOST and CORE_IN_RESET set, CMD_DROPPED, REPLAY_BUSY and RECORD_FULL clear",
+                       what, held));
+      if (irq !== held[REPLAY_LOST]) fail($sformatf("%s: irq %0b with REPLAY_LOST %0b", what, irq, held[REPLAY_LOST]));
+      write_register(STATUS, 1 << REPLAY_LOST);
+      expect_replay_lost(0, {what, ", cleared during the reset"});
+      core_rst_n = 1;
+      wait_config();
+      repeat (40) @(posedge hclk);
+      read_status(status);
+      step($sformatf("%s: STATUS %08h in the reset, %08h after the release", what, held, status));
+      if (status[4:0] != {1'b0, held[3:0]} || status[REPLAY_BUSY])
+        fail($sformatf("%s: STATUS %08h after the release, a snapshot set a sticky bit or the replay runs", what, status));
+    end
+
+    // Set the flag from REPLAY_BUSY alone, with the reset one hclk cycle after a snapshot and the core's toggle
+    // at 0, and place the write of 1 from before the set to after it. The edge of the set is one before irq rises.
+    step("replay loss: a write of 1 to REPLAY_LOST in the hclk cycles around its set by core_rst_n");
+    same_cycle = 0;
+    next_cycle = 0;
+    for (int write_edge = 0; write_edge < 7; write_edge++) begin
+      string what;
+      int rise;
+      int drop;
+      what = $sformatf("write of 1 to REPLAY_LOST %0d hclk edges after core_rst_n", write_edge + 2);
+      start_replay(what, start);
+      #1000;
+      assert_core_reset_at(1, what);
+      rise = -1;
+      drop = -1;
+      fork
+        begin
+          repeat (write_edge) @(posedge hclk);
+          #1;
+          u_ahb.single(1, STATUS, 3'd2, 1 << REPLAY_LOST, 1, data, error, waits);
+        end
+        for (int edges = 1; edges <= 16; edges++) begin
+          @(posedge hclk);
+          @(negedge hclk);
+          if (irq === 1'b1 && rise < 0) rise = edges;
+          if (irq === 1'b0 && rise >= 0 && drop < 0) drop = edges;
+        end
+      join
+      #200;
+      read_status(status);
+      core_rst_n = 1;
+      if (rise < 0) fail($sformatf("%s: irq never rose, STATUS %08h", what, status));
+      else begin
+        int offset;
+        offset = write_edge + 2 - (rise - 1);
+        step($sformatf("%s: set on edge %0d, the write %0d edges after it, REPLAY_LOST %0b", what, rise - 1, offset,
+                       status[REPLAY_LOST]));
+        if (status[REPLAY_LOST] != (offset <= 0) || (drop >= 0) != (offset > 0))
+          fail($sformatf("%s: write %0d hclk edges after the set left REPLAY_LOST %0b, irq fell on edge %0d", what, offset,
+                         status[REPLAY_LOST], drop));
+        if (offset == 0) same_cycle++;
+        if (offset == 1) next_cycle++;
+      end
+      wait_config();
+    end
+    if (same_cycle == 0 || next_cycle == 0) fail("the write of 1 never fell in the cycle of the set or the cycle after it");
+
+    // Leave at least 1 us after the end of each lost replay, so that the reset falls outside the
+    // 20 core cycles in which an event may still count toward the replay
+    step("replay loss: core_rst_n with no replay running in each hclk cycle of the snapshot period, after a lost replay");
+    for (int offset = 0; offset < 8; offset++) begin
+      string what;
+      what = $sformatf("core_rst_n with no replay running, %0d hclk cycles after a snapshot", offset);
+      start_replay(what, start);
+      #2000;
+      u_rx.pulse_reset_now(RX_RESET_NS);
+      finish_replay(start, what, status);
+      expect_lost_at_end(status, 1, what);
+      #1000;
+      clear_sticky();
+      assert_core_reset_at(offset, what);
+      #300;
+      read_status(held);
+      core_rst_n = 1;
+      wait_config();
+      repeat (40) @(posedge hclk);
+      read_status(status);
+      step($sformatf("%s: sticky bits %05b in the reset, %05b after the release", what, held[4:0], status[4:0]));
+      if (held[REPLAY_LOST] || status[REPLAY_LOST])
+        fail($sformatf("%s: REPLAY_LOST set, STATUS %08h in the reset and %08h after the release", what, held, status));
+    end
+
+    step("replay loss: REPLAY while rx_rst_n is held");
+    wait_status_bit(RECORD_FULL, 1, 25.0, "rx_rst_n held: RECORD_FULL");
+    clear_sticky();
+    u_rx.assert_reset();
+    #500;
+    read_status(status);
+    if (status[RECORD_FULL]) fail("rx_rst_n held: RECORD_FULL set");
+    command(REPLAY, 0, 1, error, waits);
+    if (!error) begin
+      fail("rx_rst_n held: REPLAY accepted");
+      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
+    end
+    u_rx.release_reset(0);
+    repeat (40) @(posedge hclk);
+    expect_replay_lost(0, "REPLAY refused while rx_rst_n is held");
+
+    // The reset lasts 75 core cycles, so it reaches well past the 20 cycles at the start of an
+    // accepted replay in which an event may not count
+    step("replay loss: rx_rst_n for 1 us from just before a REPLAY, then later, until two are accepted");
+    accepted_in_row = 0;
+    refused = 0;
+    for (int cycles = -1; cycles < 24 && accepted_in_row < 2; cycles++) begin
+      wait_status_bit(RECORD_FULL, 1, 25.0, "rx_rst_n sweep: RECORD_FULL");
+      clear_sticky();
+      fork
+        begin
+          command(REPLAY, 0, 1, error, waits);
+          start = $realtime;
+        end
+        begin
+          if (cycles >= 0) begin
+            @(u_ahb.address_taken);
+            repeat (cycles) @(posedge core_clk);
+          end
+          u_rx.pulse_reset_now(1000.0);
+        end
+      join
+      if (!error) finish_replay(start, "rx_rst_n sweep", status);
+      else begin
+        repeat (40) @(posedge hclk);
+        read_status(status);
+      end
+      step($sformatf("rx_rst_n %0d core cycles after the REPLAY address phase: %s, REPLAY_LOST %0b", cycles,
+                     error ? "refused" : "accepted", status[REPLAY_LOST]));
+      if (status[REPLAY_LOST] == error || status[REPLAY_BUSY] || status[CMD_DROPPED])
+        fail($sformatf("rx_rst_n %0d core cycles after the REPLAY address phase: REPLAY %s, STATUS %08h", cycles,
+                       error ? "refused" : "accepted", status));
+      if (error) begin
+        refused++;
+        accepted_in_row = 0;
+      end else accepted_in_row++;
+    end
+    step($sformatf("rx_rst_n sweep: %0d REPLAY commands refused before two were accepted in a row", refused));
+    if (accepted_in_row < 2) fail("rx_rst_n sweep: REPLAY never accepted twice in a row");
+
+    clear_sticky();
+    write_register(IRQ_ENABLE, 32'h2);
+  endtask
+
   task automatic test_replay();
     real trained;
     real odd_power;
@@ -522,7 +899,7 @@
     int block;
     bit [31:0] status;
     word_list mirrored;
-    watchdog_us = 2500.0;
+    watchdog_us = 3500.0;
     u_sink.ready_percent = 100;
     step("nominal clocks, trained taps in profile 1, LMS and loop off");
     bring_up_frozen(1, 16.0, 0.5, 0, u_cases.stream_static);
@@ -575,6 +952,8 @@
       if (pair >= 0 && odd) fail("recovery: output still on the odd pairing");
     end
 
+    replay_loss_steps();
+
     // Replay under adaptation with a carrier frequency offset
     step("stream_offset from the centre spike with LMS and loop on");
     u_rx.assert_reset();
@@ -687,6 +1066,7 @@
     // Replay from the start pair
     #((start - 50) * STREAM_PAIR_NS);
     wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
+    write_register(STATUS, 1 << REPLAY_LOST);
     read_error_power(previous);
     wait (u_rx.rising_edges + u_rx.offset >= 2 * start);
     replay_pair = live_pair();
@@ -722,6 +1102,7 @@
       if (compared < 512) fail($sformatf("%s: only %0d decisions before the wrap", what, compared));
       if (wrong > 0) fail($sformatf("%s: %0d decision errors after the return", what, wrong));
     end
+    expect_replay_lost(0, what);
 
     // Add the summary row
     if (errors != errors_before) return_failures++;
@@ -941,7 +1322,7 @@
 
     step("write and read back every RW register");
     writable = '{CTRL, MU, LOOP_GAIN, IRQ_ENABLE, TAP_ADDR};
-    masks = '{32'h3, 32'hF, 32'hF0F, 32'hF, 32'hFF};
+    masks = '{32'h3, 32'hF, 32'hF0F, 32'h1F, 32'hFF};
     patterns = '{32'hFFFF_FFFF, 32'h0, 32'hAAAA_AAAA, 32'h5555_5555, $urandom, $urandom};
     foreach (writable[r]) begin
       foreach (patterns[n]) begin
@@ -1073,7 +1454,8 @@
     command(REPLAY, 0, 1, error, waits);
     if (!error) fail("REPLAY accepted with RECORD_FULL clear");
     read_status(status);
-    if (status[CMD_DROPPED] || status[REPLAY_BUSY]) fail($sformatf("refused REPLAY left STATUS %08h", status));
+    if (status[CMD_DROPPED] || status[REPLAY_BUSY] || status[REPLAY_LOST])
+      fail($sformatf("refused REPLAY left STATUS %08h", status));
 
     step("traffic with the trained taps, REPLAY with pass count 0");
     write_profile(0, u_cases.profile_trained);
@@ -1103,7 +1485,7 @@
     u_rx.pulse_reset(RX_RESET_NS, 0, 0.0);
     #2000;
     read_status(status);
-    if (status[3:0] != 4'b0010) fail($sformatf("sticky bits %04b after rx_rst_n, expected 0010", status[3:0]));
+    if (status[4:0] != 5'b00010) fail($sformatf("sticky bits %05b after rx_rst_n, expected 00010", status[4:0]));
 
     step("FIFO_OVERFLOW and METRIC_DROP: rx_fclk at 10 ns with dec_ready low");
     u_sink.stall = 1;
@@ -1113,7 +1495,7 @@
     u_sink.stall = 0;
     #3000;
     read_status(status);
-    if (status[3:0] != 4'b1011) fail($sformatf("sticky bits %04b, expected 1011", status[3:0]));
+    if (status[4:0] != 5'b01011) fail($sformatf("sticky bits %05b, expected 01011", status[4:0]));
     read_register(FIFO_OVERFLOWS, data);
     if (data == 0) fail("FIFO_OVERFLOWS still 0 after rx_fclk ran at 10 ns");
     read_register(METRIC_DROPS, data);
@@ -1131,7 +1513,7 @@
     if (!error) fail("SAVE caught by core_rst_n ended OKAY");
     wait_config();
     read_status(status);
-    if (status[3:0] != 4'b1111) fail($sformatf("sticky bits %04b, expected 1111", status[3:0]));
+    if (status[4:0] != 5'b01111) fail($sformatf("sticky bits %05b, expected 01111", status[4:0]));
     expect_register(FIFO_OVERFLOWS, 0, "count after core_rst_n");
     expect_register(METRIC_DROPS, 0, "count after core_rst_n");
 
@@ -1141,6 +1523,9 @@
       repeat (2) @(posedge hclk);
       if (irq !== 1'b1) fail($sformatf("irq low with STATUS bit %0d set and enabled", n));
     end
+    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
+    repeat (2) @(posedge hclk);
+    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE bit 4 alone and REPLAY_LOST clear");
     write_register(IRQ_ENABLE, 0);
     repeat (2) @(posedge hclk);
     if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
@@ -1333,7 +1718,7 @@
 
     // Reset rx_fclk alone
     step("rx_rst_n alone for 128 ns in mid-traffic");
-    write_register(IRQ_ENABLE, $urandom_range(15) | 32'h2);
+    write_register(IRQ_ENABLE, $urandom_range(31) | 32'h2);
     rx_reset_to_phase(1'($urandom), "rx_rst_n alone");
 
     // Reset hclk alone
@@ -1344,12 +1729,12 @@
     pulse_hresetn_with(1, IRQ_ENABLE, 32'h9, data, error);
     if (error) fail("IRQ_ENABLE write in the first hclk cycle after hresetn ended with ERROR");
     read_status(status);
-    if (irq !== |(status[3:0] & 4'h9)) fail("irq does not follow STATUS and IRQ_ENABLE after hresetn");
+    if (irq !== |(status[4:0] & 5'h09)) fail("irq does not follow STATUS and IRQ_ENABLE after hresetn");
     expect_register(IRQ_ENABLE, 9, "first transfer after hresetn");
     write_register(IRQ_ENABLE, 0);
     expect_reset_values("after hresetn alone");
     read_status(status);
-    if (status[3:0] != 0) fail($sformatf("sticky bits %04b after hresetn", status[3:0]));
+    if (status[4:0] != 0) fail($sformatf("sticky bits %05b after hresetn", status[4:0]));
     wait_config();
     walk_blocks(first + 1, "across hresetn", skipped);
     if (skipped != 0) fail("hresetn alone interrupted the metric stream");
@@ -1645,7 +2030,16 @@
               known[224 + k] = 1;
             end
           end
-          REPLAY: if (status[REPLAY_BUSY]) fail($sformatf("REPLAY, reset at cycle %0d: replay running after core_rst_n", cycles));
+          REPLAY: begin
+            if (status[REPLAY_BUSY]) fail($sformatf("REPLAY, reset at cycle %0d: replay running after core_rst_n", cycles));
+            if (error && status[REPLAY_LOST])
+              fail($sformatf("REPLAY, reset at cycle %0d: dropped with ERROR but REPLAY_LOST set", cycles));
+            if (!error)
+              step($sformatf("REPLAY, reset at cycle %0d, %0.1f ns after the transfer ended: acknowledged, REPLAY_LOST %0b",
+                             cycles, asserted - ended, status[REPLAY_LOST]));
+            if (!error && asserted > ended && !status[REPLAY_LOST])
+              fail($sformatf("REPLAY, reset at cycle %0d after the transfer ended: REPLAY_LOST clear", cycles));
+          end
           5: begin
             read_tap_word(32 * 4 + 1, data);
             if (data != store[32 * 4 + 1] && data != store_pending)
