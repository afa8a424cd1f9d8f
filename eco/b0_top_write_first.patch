diff -ruN a/rtl/top/oce_stream_arbiter.sv b/rtl/top/oce_stream_arbiter.sv
--- a/rtl/top/oce_stream_arbiter.sv
+++ b/rtl/top/oce_stream_arbiter.sv
@@ -10,19 +10,22 @@
   output logic grant_recovery
 );
 
-  logic last_recovery;
+  logic [3:0] recovery_wait;
+  logic       recovery_due;
 
-  // Alternate by sector when both streams have work
-  assign grant_write = free & write_work & (!recovery_work | last_recovery);
-  assign grant_recovery = free & recovery_work & (!write_work | !last_recovery);
+  // Serve the write stream first, and recovery once it has waited eight write turns
+  assign recovery_due = recovery_wait == 4'd8;
+  assign grant_write = free & write_work & (!recovery_work | !recovery_due);
+  assign grant_recovery = free & recovery_work & (!write_work | recovery_due);
 
+  // Count the write turns granted while recovery work waits
   always_ff @(posedge clk) begin
     if (reset) begin
-      last_recovery <= 1'b0;
-    end else if (grant_write) begin
-      last_recovery <= 1'b0;
+      recovery_wait <= 4'd0;
     end else if (grant_recovery) begin
-      last_recovery <= 1'b1;
+      recovery_wait <= 4'd0;
+    end else if (grant_write & recovery_work) begin
+      recovery_wait <= recovery_wait + 4'd1;
     end
   end
 
diff -ruN a/tb/oce_tb_arbitration.svh b/tb/oce_tb_arbitration.svh
--- a/tb/oce_tb_arbitration.svh
+++ b/tb/oce_tb_arbitration.svh
@@ -0,0 +1,228 @@
+// Write-first stream turns of the B0 stepping
+
+  localparam int MARK_WRITE = 0;
+  localparam int MARK_EMISSION = 1;
+  localparam int MARK_REMOVAL = 2;
+  localparam int MARK_REBUILT = 3;
+
+  // Recovery waits at most the write turn in progress and eight more
+  localparam int RECOVERY_WAIT_TURNS = 8;
+
+  // Turn ends seen at the ports, in order
+  bit turn_watch = 0;
+  bit recovery_offered = 0;
+  int mark_kind [$];
+  longint mark_cycle [$];
+  longint offer_cycle [$];
+
+  always @(posedge clk) begin
+    if (turn_watch) begin
+      if (bm_rcv_valid === 1'b1 && !recovery_offered) begin
+        recovery_offered = 1;
+        offer_cycle.push_back(cyc);
+      end
+      if (fmt_wr_valid === 1'b1 && fmt_wr_ready === 1'b1 && fmt_wr_last === 1'b1) begin
+        mark_kind.push_back(MARK_WRITE);
+        mark_cycle.push_back(cyc);
+      end
+      if (fmt_par_valid === 1'b1 && fmt_par_ready === 1'b1 && fmt_par_last === 1'b1) begin
+        mark_kind.push_back(MARK_EMISSION);
+        mark_cycle.push_back(cyc);
+      end
+      if (bm_rcv_valid === 1'b1 && bm_rcv_ready === 1'b1 && bm_rcv_last === 1'b1) begin
+        recovery_offered = 0;
+        mark_kind.push_back(MARK_REMOVAL);
+        mark_cycle.push_back(cyc);
+      end
+      if (bm_rbd_valid === 1'b1 && bm_rbd_ready === 1'b1 && bm_rbd_last === 1'b1) begin
+        mark_kind.push_back(MARK_REBUILT);
+        mark_cycle.push_back(cyc);
+      end
+    end
+  end
+
+  function automatic bit write_mark(int index);
+    return mark_kind[index] == MARK_WRITE || mark_kind[index] == MARK_EMISSION;
+  endfunction
+
+  // Name the turns seen: W write, E emission, R removal, B rebuilt
+  function automatic string turn_order();
+    string order;
+    order = "";
+    foreach (mark_kind[i])
+      order = {order, (mark_kind[i] == MARK_WRITE) ? "W" : (mark_kind[i] == MARK_EMISSION) ? "E"
+                      : (mark_kind[i] == MARK_REMOVAL) ? "R" : "B"};
+    return order;
+  endfunction
+
+  // Write-first turns with recovery served after eight write turns
+  task automatic arbitration_write_first();
+    track_c closing;
+    track_c written;
+    track_c recovered;
+    sector_job second;
+    int writes;
+    int streak;
+    int worst_streak;
+    int worst_turns;
+    int removals;
+    int first_removal;
+    int last_removal;
+    int last_write;
+    longint wait_cycles;
+    longint worst_wait;
+    phase("arbitration: write stream of contexts 1 and 3 with a close, recovery of context 2");
+    closing = new(72, 1, 20);
+    written = new(73, 3, 45);
+    recovered = new(74, 2, 5);
+    begin_recovery(2, recovered, '{2});
+    open_write(1);
+    open_write(3);
+    turn_watch = 1;
+    void'(write_track(1, closing, 0, 0));
+    second = write_sector(1, 1, closing.data[1]);
+    void'(write_track(1, closing, 2, 19));
+    close_track(1, 20);
+    void'(write_track(3, written, 0, 44));
+
+    // Offer recovery in the middle of a write turn
+    wait_sector(second, "the second write sector");
+    tick(60);
+    void'(stream_good(2, recovered, '{2}));
+    drain("both streams");
+    turn_watch = 0;
+    close_track(3, 45);
+    drain("emission of context 3");
+
+    // Write turns before each recovery turn
+    note($sformatf("arbitration: turns in order (W write, E emission, R removal, B rebuilt): %s", turn_order()));
+    writes = 0;
+    streak = 0;
+    worst_streak = 0;
+    worst_turns = 0;
+    removals = 0;
+    first_removal = -1;
+    last_removal = -1;
+    last_write = -1;
+    foreach (mark_kind[i])
+      if (write_mark(i))
+        last_write = i;
+    foreach (mark_kind[i]) begin
+      if (write_mark(i)) begin
+        writes++;
+        streak = 0;
+        continue;
+      end
+      streak++;
+      if (streak > worst_streak && i < last_write)
+        worst_streak = streak;
+      if (mark_kind[i] == MARK_REBUILT) begin
+        note($sformatf("arbitration: rebuilt sector after %0d write turns", writes));
+        if (writes != RECOVERY_WAIT_TURNS + 1)
+          fail($sformatf("arbitration: rebuilt sector served after %0d write turns, expected the one in progress and %0d",
+                         writes, RECOVERY_WAIT_TURNS));
+      end else if (removals == 0) begin
+        int seen;
+        seen = 0;
+        for (int k = 0; k < i; k++)
+          if (write_mark(k) && mark_cycle[k] > offer_cycle[0])
+            seen++;
+        note($sformatf("arbitration: first removal after %0d write turns", seen));
+        if (seen != RECOVERY_WAIT_TURNS + 1)
+          fail($sformatf("arbitration: first removal served after %0d write turns, expected the one in progress and %0d",
+                         seen, RECOVERY_WAIT_TURNS));
+        removals++;
+        first_removal = i;
+        last_removal = i;
+      end else begin
+        note($sformatf("arbitration: removal %0d after %0d write turns", removals, writes));
+        if (writes != RECOVERY_WAIT_TURNS)
+          fail($sformatf("arbitration: removal %0d served after %0d write turns, expected %0d", removals, writes,
+                         RECOVERY_WAIT_TURNS));
+        if (writes > worst_turns)
+          worst_turns = writes;
+        removals++;
+        last_removal = i;
+      end
+      writes = 0;
+    end
+    if (removals != 6 || first_removal < 0 || last_removal <= first_removal)
+      fail($sformatf("arbitration: %0d removals seen, expected 6", removals));
+
+    // Wait of each removal from its first beat offered to its last beat taken
+    worst_wait = 0;
+    removals = 0;
+    foreach (mark_kind[i])
+      if (mark_kind[i] == MARK_REMOVAL) begin
+        if (removals < offer_cycle.size()) begin
+          wait_cycles = mark_cycle[i] - offer_cycle[removals] + 1 - SECTOR_BEATS;
+          if (wait_cycles > worst_wait)
+            worst_wait = wait_cycles;
+        end
+        removals++;
+      end
+
+    // Rates while both streams are busy, from the first removal to the last
+    if (last_removal > first_removal) begin
+      int write_turns;
+      int recovery_turns;
+      longint span;
+      write_turns = 0;
+      recovery_turns = 0;
+      for (int i = first_removal + 1; i <= last_removal; i++)
+        if (write_mark(i))
+          write_turns++;
+        else
+          recovery_turns++;
+      span = mark_cycle[last_removal] - mark_cycle[first_removal];
+      $display("FIGURE both_busy_write_sector_cycles %s", figure_text(span, write_turns));
+      $display("FIGURE both_busy_recovery_sector_cycles %s", figure_text(span, recovery_turns));
+      if (span > longint'(SECTOR_BEATS) * (write_turns + recovery_turns))
+        fail($sformatf("arbitration: %0d turns took %0d cycles, more than 128 a turn",
+                       write_turns + recovery_turns, span));
+    end
+    $display("FIGURE recovery_wait_turns %0d", worst_turns);
+    $display("FIGURE recovery_wait_cycles %0d", worst_wait);
+    $display("FIGURE write_wait_turns %0d", worst_streak);
+    if (worst_streak != 1)
+      fail($sformatf("arbitration: %0d recovery turns in a row while writes waited", worst_streak));
+  endtask
+
+  // A reopen during a P sector whose turn makes recovery due drops the queued Q sector
+  task automatic arbitration_reopen_drops_q();
+    track_c written;
+    track_c recovered;
+    sector_job first;
+    phase("arbitration: reopen of context 1 during its P sector, the eighth write turn");
+    written = new(75, 1, 7);
+    recovered = new(76, 2, 4);
+    begin_recovery(2, recovered, '{1});
+    open_write(1);
+    mark_kind.delete();
+    mark_cycle.delete();
+    offer_cycle.delete();
+    turn_watch = 1;
+    first = recovery_sector(2, 0, recovered.data[0]);
+    void'(stream_good(2, recovered, '{0, 1}));
+    `WAIT_FOR(first.started, "the first removal", 2000)
+    void'(write_track(1, written, 0, 6));
+    close_track(1, 7);
+    `WAIT_FOR(present(par_current) && par_current.tag == make_tag(KIND_P, 1, 0), "the P sector", 4000)
+    tick(20);
+    command(command_word(OP_OPEN_WRITE, 1));
+    drain("reopen with the Q sector queued");
+    turn_watch = 0;
+    note($sformatf("arbitration: turns in order: %s", turn_order()));
+    if (turn_order().substr(0, 8) != "RWWWWWWWE")
+      fail($sformatf("arbitration: turns %s, expected a removal, seven writes and the P sector first",
+                     turn_order()));
+    if (turn_order().substr(9, 9) != "R")
+      fail("arbitration: the turn after the P sector was not the due recovery turn");
+    query(1);
+  endtask
+
+  task automatic run_arbitration();
+    start(10, 40000);
+    arbitration_write_first();
+    arbitration_reopen_drops_q();
+  endtask
diff -ruN a/tb/oce_tb_review.svh b/tb/oce_tb_review.svh
--- a/tb/oce_tb_review.svh
+++ b/tb/oce_tb_review.svh
@@ -1,5 +1,7 @@
 // Cases from the design review, the command set, stalls and resets
 
+  `include "oce_tb_arbitration.svh"
+
   // Bring a context to SOFT and load every slot with version 0
   task automatic soft_setup(int c, track_c track, int failures [$], int slots [$]);
     int previous;
@@ -123,8 +125,8 @@
       between = parity_log[first_entry + 1].recovery_beats_at_first
                 - parity_log[first_entry].recovery_beats_at_first;
       note($sformatf("recovery beats taken between the P and Q sectors: %0d", between));
-      if (between < 112 || between > 144)
-        fail($sformatf("%0d recovery beats between the P and Q sectors; alternating turns give one sector",
+      if (between != 0)
+        fail($sformatf("%0d recovery beats between the P and Q sectors; write-first turns give none",
                        between));
     end
   endtask
@@ -507,6 +509,7 @@
   task automatic review_work_in_progress();
     track_c recovered;
     track_c written;
+    exp_sector q_sector;
     int failures [$];
     phase("RELEASE while a rebuilt sector streams and the write stream has work");
     recovered = new(73, 0, 6);
@@ -528,8 +531,14 @@
     `WAIT_FOR(present(par_current), "the P sector", 4000)
     void'(stream_good(3, recovered, '{2}));
     tick(20);
+
+    // Recovery is not due, so the Q sector's turn follows the P sector's and the reopen waits for both
+    q_sector = expect_par[find_expected(PORT_PAR, 1)];
+    q_sector.closes = 0;
     command(command_word(OP_OPEN_WRITE, 1));
-    drain("reopen with the Q sector queued");
+    expect_par.push_back(q_sector);
+    expect_status(status_word(ST_CLOSE_DONE, 1), GROUP_FREE, "CLOSE_DONE of context 1 ahead of its reopen");
+    drain("reopen after the Q sector");
     query(1);
   endtask
 
diff -ruN a/tb/oce_tb_runs.svh b/tb/oce_tb_runs.svh
--- a/tb/oce_tb_runs.svh
+++ b/tb/oce_tb_runs.svh
@@ -19,6 +19,7 @@
     $display("[0] run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
+      "arbitration": run_arbitration();
       "workload": run_workload();
       "solve": run_solve();
       "soft": run_soft();
