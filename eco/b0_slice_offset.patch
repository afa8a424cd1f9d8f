diff -ruN a/rtl/slice/oce_slice_min_sum.sv b/rtl/slice/oce_slice_min_sum.sv
--- a/rtl/slice/oce_slice_min_sum.sv
+++ b/rtl/slice/oce_slice_min_sum.sv
@@ -50,6 +50,7 @@
   logic                                 erase_stage5;
   logic [127:0]                         selected;
   logic [127:0]                         selected_stage6;
+  logic [127:0]                         offset_stage6;
 
   // Track a beat through the pipeline
   always_ff @(posedge clk) begin
@@ -184,8 +185,13 @@
     selected_stage6 <= selected;
   end
 
+  // Lower each magnitude one step, floored at zero, and keep its sign
+  for (genvar i = 0; i < 32; i++) begin : offset_lane
+    assign offset_stage6[4*i+3] = selected_stage6[4*i+3];
+    assign offset_stage6[4*i +: 3] = (selected_stage6[4*i +: 3] == 3'd0) ? 3'd0 : selected_stage6[4*i +: 3] - 3'd1;
+  end
+
   // Register the output
-  // Stage 7 carries no logic. The offset min-sum change puts a saturating decrement of each magnitude here.
   oce_clock_gate output_gate (
     .clk         (clk),
     .enable      (valid_stage6 | reset),
@@ -194,7 +200,7 @@
   );
 
   always_ff @(posedge output_clk) begin
-    ext_data <= selected_stage6;
+    ext_data <= offset_stage6;
   end
 
 endmodule
diff -ruN a/tb/oce_tb_model.svh b/tb/oce_tb_model.svh
--- a/tb/oce_tb_model.svh
+++ b/tb/oce_tb_model.svh
@@ -1,5 +1,7 @@
 // Cases from the reference model
 
+  `include "oce_tb_offset.svh"
+
   localparam logic [31:0] NONE = 32'hFFFF_FFFF;
 
   string case_directory = "tests/cases";
@@ -285,7 +287,7 @@
       c = track.generator_context;
       phase($sformatf("model pass %0d: track %0d, %0d failures, target slot %0d, retired slot %0d",
                       r, track_number, failures.size(), target, retired));
-      if (!read_llr($sformatf("pass%0d_extrinsic.hex", r)))
+      if (!read_llr($sformatf("b0/pass%0d_extrinsic.hex", r)))
         continue;
       expected = file_llr();
 
@@ -347,7 +349,7 @@
             if (case_passes[16 * k + 8] === NONE && int'(case_passes[16 * k]) == track_number
                 && int'(case_passes[16 * k + 7]) == target && same_list(earlier, failures)
                 && same_versions) begin
-              void'(read_llr($sformatf("pass%0d_extrinsic.hex", k)));
+              void'(read_llr($sformatf("b0/pass%0d_extrinsic.hex", k)));
               kept = file_llr();
             end
           end
diff -ruN a/tb/oce_tb_offset.svh b/tb/oce_tb_offset.svh
--- a/tb/oce_tb_offset.svh
+++ b/tb/oce_tb_offset.svh
@@ -0,0 +1,116 @@
+// Offset min-sum of the B0 stepping at every magnitude
+
+  // Extrinsic beats seen while capturing
+  bit capture_on = 0;
+  llr_beat_t captured [$];
+
+  always @(posedge clk)
+    if (capture_on && ldpc_ext_valid === 1'b1 && ldpc_ext_ready === 1'b1 && ldpc_ext_error === 1'b0)
+      captured.push_back(ldpc_ext_data);
+
+  // Send crafted LLRs to a slot
+  task automatic load_crafted(int slot, llr_c data);
+    llr_job job = new();
+    job.slot = slot;
+    job.data = data;
+    job.framing = 0;
+    job.hold_until = 0;
+    llr_queue.push_back(job);
+    `WAIT_FOR(job.done || job.aborted, $sformatf("LLR transfer of slot %0d", slot), 20000)
+  endtask
+
+  // Ask for a pass and keep the beats that leave the port
+  task automatic captured_request(int slot, output req_job job);
+    captured.delete();
+    capture_on = 1;
+    job = queue_request(slot);
+    wait_request(job);
+    capture_on = 0;
+    if (captured.size() != LLR_BEATS)
+      fail($sformatf("request for slot %0d: %0d beats captured", slot, captured.size()));
+  endtask
+
+  // Offset at every magnitude that the min-sum can give
+  task automatic soft_offset();
+    track_c track;
+    llr_c crafted [3];
+    req_job job;
+    int lanes [9];
+    int kept_signs;
+    int misses;
+    int previous;
+    phase("offset: recovery of context 0 with failures 1, 2 and 4");
+    track = new(71, 0, 6);
+    previous = status_seen[ST_SYNDROMES_COMPLETE][0];
+    begin_recovery(0, track, '{1, 2, 4});
+    void'(stream_good(0, track, '{1, 2, 4}));
+    wait_status(ST_SYNDROMES_COMPLETE, 0, previous, "syndromes of context 0");
+
+    // Slot 1 gives lane n of beat m the magnitude (n + m) mod 8, slot 2 magnitude 7
+    for (int s = 0; s < 3; s++) begin
+      crafted[s] = new();
+      for (int m = 0; m < LLR_BEATS; m++)
+        for (int n = 0; n < 128; n++) begin
+          logic [63:0] draw;
+          draw = random.next();
+          case (s)
+            1: crafted[s].b[m][4 * n +: 4] = {draw[40], 3'((n + m) % 8)};
+            2: crafted[s].b[m][4 * n +: 4] = {draw[40], 3'd7};
+            default: crafted[s].b[m][4 * n +: 4] = draw[43:40];
+          endcase
+        end
+    end
+
+    phase("offset: slot 2 holds no LLRs, so every magnitude is 0 in and must be 0 out");
+    load_crafted(0, crafted[0]);
+    load_crafted(1, crafted[1]);
+    captured_request(0, job);
+    misses = 0;
+    lanes[8] = 0;
+    foreach (captured[m])
+      for (int n = 0; n < 128; n++) begin
+        if (captured[m][4 * n +: 3] !== 3'd0)
+          misses++;
+        lanes[8]++;
+      end
+    note($sformatf("offset: erased answer, %0d lanes, %0d with a magnitude above 0", lanes[8], misses));
+    if (misses != 0)
+      fail($sformatf("offset: %0d lanes of an erased answer have a magnitude above 0", misses));
+
+    phase("offset: every magnitude from 0 to 7 as the least of slots 1 and 2");
+    load_crafted(2, crafted[2]);
+    captured_request(0, job);
+    for (int k = 0; k < 8; k++)
+      lanes[k] = 0;
+    misses = 0;
+    kept_signs = 0;
+    if (captured.size() == LLR_BEATS && present(job.answer))
+      foreach (captured[m])
+        for (int n = 0; n < 128; n++) begin
+          int least;
+          logic [2:0] lowered;
+          least = (n + m) % 8;
+          lowered = (least == 0) ? 3'd0 : 3'(least - 1);
+          if (captured[m][4 * n +: 3] !== lowered || captured[m][4 * n + 3] !== job.answer.with_slot.b[m][4 * n + 3]) begin
+            if (misses < 8)
+              fail($sformatf("offset: beat %0d lane %0d least %0d, seen %h, expected %h", m, n, least,
+                             captured[m][4 * n +: 4], {job.answer.with_slot.b[m][4 * n + 3], lowered}));
+            misses++;
+          end else begin
+            lanes[least]++;
+            if (least == 1)
+              kept_signs++;
+          end
+        end
+    for (int k = 0; k < 8; k++) begin
+      note($sformatf("offset: magnitude %0d in, %0d out, %0d lanes as expected", k, (k == 0) ? 0 : k - 1,
+                     lanes[k]));
+      if (lanes[k] == 0)
+        fail($sformatf("offset: no lane checked with magnitude %0d in", k));
+    end
+    note($sformatf("offset: %0d lanes lowered from 1 to 0 kept their sign", kept_signs));
+    if (misses != 0)
+      fail($sformatf("offset: %0d lanes differ from the lowered magnitude or the sign", misses));
+    command(command_word(OP_RELEASE, 0));
+    drain("the offset answers");
+  endtask
diff -ruN a/tb/oce_tb_pkg.sv b/tb/oce_tb_pkg.sv
--- a/tb/oce_tb_pkg.sv
+++ b/tb/oce_tb_pkg.sv
@@ -260,7 +260,7 @@
     return result;
   endfunction
 
-  // Min-sum of one extrinsic beat
+  // Offset min-sum of one extrinsic beat
   function automatic llr_beat_t min_sum_beat(beat_t syndrome, int half, llr_beat_t others [$],
                                             bit erase);
     llr_beat_t result;
@@ -278,6 +278,8 @@
       end
       if (erase || others.size() == 0)
         magnitude = 3'd0;
+      if (magnitude != 3'd0)
+        magnitude = magnitude - 3'd1;
       result[4 * n +: 4] = {sign, magnitude};
     end
     return result;
diff -ruN a/tb/oce_tb_runs.svh b/tb/oce_tb_runs.svh
--- a/tb/oce_tb_runs.svh
+++ b/tb/oce_tb_runs.svh
@@ -262,6 +262,7 @@
     phase("decode 255, then erasure solve of 0");
     decode(2, pair, 255);
     drain("solve of context 2");
+    soft_offset();
   endtask
 
   `include "oce_tb_review.svh"
