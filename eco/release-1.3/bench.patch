Release 1.3 testbench: the run ring_reset_shadow, in which a shadow write
during a ring reset comes just before a burst start that still takes the
commit, and shadow writes come at every ring edge of a ring reset and at the
two edges after its release. Its case, ring_reset_shadow, is added to the
case generator and to the case counts of the model tests. The tests gaps and
framing share one run through +next, so that the bench keeps twelve runs.
A status read at the first ring edge after rst_n falls must be acknowledged
with the count from before the reset, and later reads follow the refusal
window as before. Each core reset beside a read train falls just after the
train's first read is driven, so that every train makes such a read.
Paths in design.json and the case folder of the testbench point into
build/release-1.3/src.
Apply with patch -p1 in a folder that holds release 1.2's patched tb/,
model/ and design.json.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "monza_ddp",
   "files": [
-    "build/release-1.2/src/rtl/ddp_sync_2ff.sv",
-    "build/release-1.2/src/rtl/ddp_reset_sync.sv",
-    "build/release-1.2/src/rtl/ddp_clock_gate.sv",
-    "build/release-1.2/src/rtl/ddp_sram_1024x32.sv",
-    "build/release-1.2/src/rtl/ddp_carry_save_tree.sv",
-    "build/release-1.2/src/rtl/ddp_cordic_stage.sv",
-    "build/release-1.2/src/rtl/ddp_cordic_gain.sv",
-    "build/release-1.2/src/rtl/ddp_fft_bf2i.sv",
-    "build/release-1.2/src/rtl/ddp_fft_bf2ii.sv",
-    "build/release-1.2/src/rtl/ddp_fft_twiddle.sv",
-    "build/release-1.2/src/rtl/ddp_burst_writer.sv",
-    "build/release-1.2/src/rtl/ddp_corner_buffer.sv",
-    "build/release-1.2/src/rtl/ddp_steer_rotator.sv",
-    "build/release-1.2/src/rtl/ddp_azimuth_fft.sv",
-    "build/release-1.2/src/rtl/ddp_range_corrector.sv",
-    "build/release-1.2/src/rtl/ddp_burst_sequencer.sv",
-    "build/release-1.2/src/rtl/ddp_ring_node.sv",
-    "build/release-1.2/src/rtl/monza_ddp.sv"
+    "build/release-1.3/src/rtl/ddp_sync_2ff.sv",
+    "build/release-1.3/src/rtl/ddp_reset_sync.sv",
+    "build/release-1.3/src/rtl/ddp_clock_gate.sv",
+    "build/release-1.3/src/rtl/ddp_sram_1024x32.sv",
+    "build/release-1.3/src/rtl/ddp_carry_save_tree.sv",
+    "build/release-1.3/src/rtl/ddp_cordic_stage.sv",
+    "build/release-1.3/src/rtl/ddp_cordic_gain.sv",
+    "build/release-1.3/src/rtl/ddp_fft_bf2i.sv",
+    "build/release-1.3/src/rtl/ddp_fft_bf2ii.sv",
+    "build/release-1.3/src/rtl/ddp_fft_twiddle.sv",
+    "build/release-1.3/src/rtl/ddp_burst_writer.sv",
+    "build/release-1.3/src/rtl/ddp_corner_buffer.sv",
+    "build/release-1.3/src/rtl/ddp_steer_rotator.sv",
+    "build/release-1.3/src/rtl/ddp_azimuth_fft.sv",
+    "build/release-1.3/src/rtl/ddp_range_corrector.sv",
+    "build/release-1.3/src/rtl/ddp_burst_sequencer.sv",
+    "build/release-1.3/src/rtl/ddp_ring_node.sv",
+    "build/release-1.3/src/rtl/monza_ddp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "monza_ddp_tb",
     "files": [
-      "build/release-1.2/src/tb/monza_ddp_tb.sv"
+      "build/release-1.3/src/tb/monza_ddp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/release-1.2/src/tests/cases"
+      "build/release-1.3/src/tests/cases"
     ],
     "seconds": 4,
     "plusargs": [
@@ -64,14 +64,14 @@
       "+test=ring_reset",
       "+test=status_reset",
       "+test=ring_protocol",
-      "+test=framing",
       "+test=fullscale",
-      "+test=gaps +seed=1",
-      "+test=saturation_count"
+      "+test=gaps +seed=1 +next=framing",
+      "+test=saturation_count",
+      "+test=ring_reset_shadow"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/release-1.2/src/model/ddp_model.py",
+  "model": "build/release-1.3/src/model/ddp_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x32_c2_bm_bist"
   ],
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -155,6 +155,11 @@
         tone.append((round(4097 * math.cos(angle)), round(4097 * math.sin(angle))))
     cases.append(("last_beam_clipped", column_burst(ddp_model.SAMPLES - 1, tone),
                   (0, 0, 0, 0, 0, 0)))
+
+    # Armed set of the ring reset run. A copy of R0 with bit 23 inverted
+    # turns every odd column by half a turn.
+    cases.append(("ring_reset_shadow", scene_a,
+                  (0xFFFFFF, 0x400001, 0x400001, 0x600000, 0x170212, 0xBEFCE9)))
     return cases
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -522,7 +522,7 @@
 def test_committed_cases_match_transcription():
     width = committed_width()
     names = sorted(path.name[:-len(".coef.hex")] for path in CASES_FOLDER.glob("*.coef.hex"))
-    assert len(names) == 11
+    assert len(names) == 12
     for name in names:
         coefficients = [int(line, 16) for line in
                         (CASES_FOLDER / f"{name}.coef.hex").read_text().splitlines()[1:]]
@@ -574,7 +574,7 @@
     fresh = sorted(path.name for path in tmp_path.glob("*.hex"))
     committed = sorted(path.name for path in CASES_FOLDER.glob("*.hex"))
     assert fresh == committed
-    assert len(fresh) == 44
+    assert len(fresh) == 48
     for file_name in fresh:
         assert (tmp_path / file_name).read_bytes() == (CASES_FOLDER / file_name).read_bytes(), \
             file_name
diff -ruN a/tb/monza_ddp_tb.sv b/tb/monza_ddp_tb.sv
--- a/tb/monza_ddp_tb.sv
+++ b/tb/monza_ddp_tb.sv
@@ -47,7 +47,7 @@
   localparam logic [3:0] REG_SATURATION_COUNT = 4'hD;
 
   // Cases
-  localparam int CASES              = 11;
+  localparam int CASES              = 12;
   localparam int SCENE_A            = 0;
   localparam int SCENE_B            = 1;
   localparam int FULLSCALE_POS      = 2;
@@ -59,8 +59,9 @@
   localparam int FULL_SCALE_EXACT   = 8;
   localparam int FULL_SCALE_CLIPPED = 9;
   localparam int LAST_BEAM_CLIPPED  = 10;
+  localparam int RING_RESET_SHADOW  = 11;
 
-  localparam string CASE_FOLDER = "build/release-1.2/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/release-1.3/src/tests/cases/";
 
   typedef struct packed {
     logic        valid;
@@ -156,6 +157,7 @@
   // -------------------------------------------------------------------------
 
   string  test_name   = "workload";
+  string  next_name   = "";
   int     seed        = 1;
   int     errors      = 0;
   longint cycle       = 0;
@@ -227,7 +229,8 @@
 
   string       case_names [CASES] = '{"scene_a", "scene_b", "fullscale_pos", "fullscale_neg",
                                       "column_equal", "saturate", "random_full", "scene_a_zero",
-                                      "full_scale_exact", "full_scale_clipped", "last_beam_clipped"};
+                                      "full_scale_exact", "full_scale_clipped", "last_beam_clipped",
+                                      "ring_reset_shadow"};
   logic [31:0] sample_words [CASES][SAMPLES];
   logic [31:0] beam_words   [CASES][SAMPLES];
   logic [23:0] coefficients [CASES][6];
@@ -439,6 +442,14 @@
     core_release_ring_edge = ring_edges;
   endtask
 
+  // For a reset beside a read train. Both wait for the same falling ring
+  // edge, so the train's first read meets the first ring edge after rst_n
+  // falls.
+  task automatic core_reset_assert_in_train();
+    @(negedge ring_clk);
+    core_reset_assert();
+  endtask
+
   // -------------------------------------------------------------------------
   // Beam monitor
   // -------------------------------------------------------------------------
@@ -819,21 +830,32 @@
     end
   endtask
 
-  // Status reads around a core reset: refused in reset and in the first four
-  // ring cycles after the release, answered from the sixth. The release is
-  // asynchronous to the ring clock, so the fifth may go either way.
+  // Status reads around a core reset: answered with the count from before
+  // the reset at the first ring edge after rst_n falls, refused from the
+  // second edge through the reset and the first four ring cycles after the
+  // release, answered from the sixth. The release is asynchronous to the
+  // ring clock, so the fifth may go either way.
   task automatic judge_core_reset_reads(input logic [3:0] offset, input int count,
+                                        input logic [23:0] value_before,
                                         input bit value_known, input logic [23:0] value,
                                         output logic [23:0] last_value);
     int after;
     bit answered_after = 1'b0;
     bit first_seen     = 1'b0;
+    bit assert_seen    = 1'b0;
     last_value = 24'h0;
     for (int k = 0; k < count; k++) begin
       after = read_edges[k] - core_release_ring_edge;
       if (after == 1)
         first_seen = 1'b1;
-      if (read_edges[k] > core_assert_ring_edge && after <= 0) begin
+      if (read_edges[k] == core_assert_ring_edge + 1) begin
+        assert_seen = 1'b1;
+        if (!read_results[k].ack)
+          mismatch($sformatf("status read at offset %h refused at the first ring edge after rst_n falls", offset));
+        else if (read_results[k].data != value_before)
+          mismatch($sformatf("status offset %h reads %h at the first ring edge after rst_n falls, expected %h",
+                             offset, read_results[k].data, value_before));
+      end else if (read_edges[k] > core_assert_ring_edge + 1 && after <= 0) begin
         if (read_results[k].ack)
           mismatch($sformatf("status read at offset %h acknowledged during core reset", offset));
       end else if (after >= 1 && after <= 4) begin
@@ -851,6 +873,8 @@
         last_value = read_results[k].data;
       end
     end
+    if (!assert_seen)
+      mismatch("no status read at the first ring edge after rst_n falls");
     if (!first_seen)
       mismatch("no status read in the first ring cycle after the core reset release");
     if (!answered_after)
@@ -928,7 +952,7 @@
     logic        acked;
     logic [23:0] value;
     beat_t       ignored;
-    deadline = budget;
+    deadline = cycle + budget;
 
     #1;
     rst_n      = 1'b0;
@@ -959,6 +983,17 @@
                          receiver_complete, bursts_completed));
   endtask
 
+  // Counts for a second test in the run. Its resets then fall 1 ns after a
+  // falling clock edge, as at time zero.
+  task automatic restart_counts();
+    @(negedge clk);
+    accepted           = 0;
+    first_accept_cycle = -1;
+    bursts_completed   = 0;
+    cut_bursts         = 0;
+    receiver_complete  = 0;
+  endtask
+
   // -------------------------------------------------------------------------
   // Runs
   // -------------------------------------------------------------------------
@@ -1043,14 +1078,14 @@
 
     fork
       begin
-        core_reset_assert();
+        core_reset_assert_in_train();
         push_burst(SCENE_A, SCENE_A, 0);
         wait_cycles(40);
         core_reset_release();
       end
       ring_read_train(REG_COMMIT_COUNT, 24);
     join
-    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b0, 24'h0, value);
+    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 24'h0, 1'b0, 24'h0, value);
     if (first_accept_cycle <= reset_release_cycle + RESET_HOLD)
       mismatch("first sample accepted within three cycles of the core reset release");
 
@@ -1069,7 +1104,7 @@
 
     fork
       begin
-        core_reset_assert();
+        core_reset_assert_in_train();
         sample_queue.delete();
         push_burst(SCENE_A, SCENE_A_ZERO, 0);
         wait_cycles(40);
@@ -1077,7 +1112,7 @@
       end
       ring_read_train(REG_COMMIT_COUNT, 24);
     join
-    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b1, 24'h0, value);
+    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 24'h1, 1'b1, 24'h0, value);
 
     wait_bursts(1);
     check_counts(1, 0, 0);
@@ -1098,7 +1133,7 @@
 
     fork
       begin
-        core_reset_assert();
+        core_reset_assert_in_train();
         sample_queue.delete();
         push_burst(SCENE_A, SCENE_A_ZERO, 0);
         wait_cycles(40);
@@ -1106,7 +1141,7 @@
       end
       ring_read_train(REG_COMMIT_COUNT, 24);
     join
-    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b1, 24'h0, value);
+    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 24'h1, 1'b1, 24'h0, value);
     if (cut_bursts != 1)
       mismatch("the core reset in the read did not cut the burst");
 
@@ -1248,7 +1283,7 @@
     foreach (status_offsets[k]) begin
       fork
         begin
-          core_reset_assert();
+          core_reset_assert_in_train();
           wait_cycles(30);
           core_reset_release();
           // A sample offered from the first cycle after the release must
@@ -1261,7 +1296,9 @@
       join
       if (accepted != SAMPLES + 1)
         mismatch("sample accepted within three cycles of the core reset release");
-      judge_core_reset_reads(status_offsets[k], 24, 1'b1, 24'h0, value);
+      // STATUS is idle before the first reset, and every count is zero
+      // before the later ones.
+      judge_core_reset_reads(status_offsets[k], 24, 24'h0, 1'b1, 24'h0, value);
     end
 
     // Registers outside the status group answer during a core reset.
@@ -1484,6 +1521,7 @@
     int          order [2] = '{SATURATE, SCENE_B};
     int          limits [3] = '{FULL_SCALE_EXACT, FULL_SCALE_CLIPPED, LAST_BEAM_CLIPPED};
     logic [23:0] value;
+    logic [23:0] count_before;
     start_run(170000);
 
     // Saturating and clean bursts in one sequence
@@ -1527,15 +1565,16 @@
       mismatch("no saturating burst counted before the core reset");
     $display("%0.0f ns  core reset in column %0d, %0d beams at full scale have left",
              $realtime, beam_column, limit_beams);
+    count_before = saturation_value();
     fork
       begin
-        core_reset_assert();
+        core_reset_assert_in_train();
         wait_cycles(40);
         core_reset_release();
       end
       ring_read_train(REG_SATURATION_COUNT, 24);
     join
-    judge_core_reset_reads(REG_SATURATION_COUNT, 24, 1'b1, 24'h0, value);
+    judge_core_reset_reads(REG_SATURATION_COUNT, 24, count_before, 1'b1, 24'h0, value);
     if (cut_bursts != 1)
       mismatch("the core reset in the read did not cut the burst");
     check_counts(0, 0, 0);
@@ -1570,14 +1609,117 @@
       mismatch("the bursts at the output limit need one without a step and one with");
   endtask
 
+
+  // A shadow write in a ring reset just before a burst start that still
+  // takes the commit, and shadow writes at every ring edge of a ring reset
+  // and at the two edges after its release
+  task automatic test_ring_reset_shadow();
+    logic [23:0] armed [6];
+    beat_t       result;
+    realtime     ring_time;
+    realtime     core_time;
+    realtime     ring_edge;
+    realtime     previous_edge;
+    realtime     start_edge;
+    realtime     accept_edge;
+    int          target;
+    start_run(24000);
+
+    // Armed set
+    load_case(RING_RESET_SHADOW);
+    load_case(SCENE_B);
+    foreach (armed[k])
+      armed[k] = coefficients[RING_RESET_SHADOW][k];
+    commit(RING_RESET_SHADOW);
+    expect_read(REG_COMMIT, 24'h00013F, "COMMIT with request set");
+
+    // Edge plan
+    // From idle, smp_ready rises in the fourth cycle of smp_valid, so a burst
+    // queued just after a core edge starts four core edges later. The ring
+    // edge in the reset must fall at least 2 ns after the core edge before
+    // that start and 0.5 ns before the start, and the reset is asserted
+    // midway between that core edge and the ring edge. The request
+    // synchronizer then still shows the request at the start.
+    @(posedge ring_clk);
+    ring_time = $realtime;
+    forever begin
+      @(posedge clk);
+      core_time     = $realtime;
+      previous_edge = core_time + 3.0 * period_ns;
+      start_edge    = core_time + 4.0 * period_ns;
+      ring_edge     = ring_time;
+      while (ring_edge <= previous_edge)
+        ring_edge += RING_PERIOD;
+      if (ring_edge >= previous_edge + 2.0 && ring_edge <= start_edge - 0.5)
+        break;
+    end
+    $display("%0.3f ns  ring reset over the ring edge at %0.3f ns, burst start planned at %0.3f ns",
+             $realtime, ring_edge, start_edge);
+
+    // Ring reset with a write of R0 in it. Bit 23 of R0 is half a turn per
+    // column, so a copy of this value turns every odd column by half a turn.
+    fork
+      push_burst(RING_RESET_SHADOW, RING_RESET_SHADOW, 0);
+      begin
+        #((previous_edge + ring_edge) / 2.0 - $realtime);
+        ring_reset_level(1'b0);
+        #(20.0);
+        ring_reset_level(1'b1);
+      end
+      begin
+        ring_sync(result);
+        ring_drive(write_beat(REG_R0, armed[3] ^ 24'h800000));
+        ring_sync(result);
+        ring_drive('0);
+      end
+    join
+
+    // Burst start in the planned core cycle
+    wait_accepted(1);
+    accept_edge = first_accept_time - period_ns / 2.0;
+    if (accept_edge < start_edge - 0.01 || accept_edge > start_edge + 0.01)
+      mismatch($sformatf("burst start at %0.3f ns, planned at %0.3f ns after the ring edge in the reset",
+                         accept_edge, start_edge));
+
+    // Armed set kept and copied
+    wait_ring(RING_WAKE);
+    for (int k = 0; k < 6; k++)
+      expect_read(4'(k), armed[k], "shadow register after a write in the ring reset");
+    expect_read(REG_COMMIT_COUNT, 24'h000001, "COMMIT_COUNT after a burst start in the ring reset");
+    wait_commit_idle();
+    expect_read(REG_COMMIT, 24'h000000, "COMMIT after ring reset");
+    arm(1'b0);
+    wait_bursts(1);
+    check_counts(1, 1, 0);
+
+    // Writes at every edge of a ring reset and the two after it. Each pass
+    // starts two registers later, so every register meets both edges after
+    // a release once.
+    load_shadows(SCENE_B);
+    for (int pass = 0; pass < 3; pass++) begin
+      ring_sync(result);
+      ring_reset_level(1'b0);
+      for (int k = 0; k < 6; k++) begin
+        target = (k + 2 * pass) % 6;
+        ring_drive(write_beat(4'(target), ~coefficients[SCENE_B][target]));
+        ring_sync(result);
+        if (k == 3)
+          ring_reset_level(1'b1);
+      end
+      ring_drive('0);
+      expect_read(REG_COMMIT, 24'h000000, "COMMIT mask after writes in a ring reset");
+      for (int k = 0; k < 6; k++)
+        expect_read(4'(k), coefficients[SCENE_B][k], "shadow register after writes in a ring reset");
+    end
+    arm(1'b0);
+    check_counts(1, 1, 0);
+  endtask
+
   // -------------------------------------------------------------------------
   // Main
   // -------------------------------------------------------------------------
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    seed_random(seed);
+  task automatic run_test();
     $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
@@ -1593,10 +1735,27 @@
       "fullscale":         test_fullscale();
       "gaps":              test_gaps();
       "saturation_count":  test_saturation_count();
+      "ring_reset_shadow": test_ring_reset_shadow();
       default:             mismatch($sformatf("unknown test %s", test_name));
     endcase
 
     end_checks();
+  endtask
+
+  // +next names a second test, which starts from both resets again. Two
+  // tests then share one run, since sign-off takes at most twelve.
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("next=%s", next_name));
+    void'($value$plusargs("seed=%d", seed));
+    seed_random(seed);
+    run_test();
+
+    if (next_name != "") begin
+      restart_counts();
+      test_name = next_name;
+      run_test();
+    end
     finish_run();
   end
 
