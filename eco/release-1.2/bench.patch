Release 1.2 testbench: IDENT 0xDD0002, SATURATION_COUNT at offset 0xD in every
count check and in the status reads around a core reset, the run
saturation_count (saturating and clean bursts, a ring reset and a core reset
in the read of a saturating burst), and both gap seeds in one run. Paths in
design.json and the case folder of the testbench point into
build/release-1.2/src, since sign-off runs from the project root.
Apply with patch -p1 in a folder that holds tb/ and design.json.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "monza_ddp",
   "files": [
-    "rtl/ddp_sync_2ff.sv",
-    "rtl/ddp_reset_sync.sv",
-    "rtl/ddp_clock_gate.sv",
-    "rtl/ddp_sram_1024x32.sv",
-    "rtl/ddp_carry_save_tree.sv",
-    "rtl/ddp_cordic_stage.sv",
-    "rtl/ddp_cordic_gain.sv",
-    "rtl/ddp_fft_bf2i.sv",
-    "rtl/ddp_fft_bf2ii.sv",
-    "rtl/ddp_fft_twiddle.sv",
-    "rtl/ddp_burst_writer.sv",
-    "rtl/ddp_corner_buffer.sv",
-    "rtl/ddp_steer_rotator.sv",
-    "rtl/ddp_azimuth_fft.sv",
-    "rtl/ddp_range_corrector.sv",
-    "rtl/ddp_burst_sequencer.sv",
-    "rtl/ddp_ring_node.sv",
-    "rtl/monza_ddp.sv"
+    "build/release-1.2/src/rtl/ddp_sync_2ff.sv",
+    "build/release-1.2/src/rtl/ddp_reset_sync.sv",
+    "build/release-1.2/src/rtl/ddp_clock_gate.sv",
+    "build/release-1.2/src/rtl/ddp_sram_1024x32.sv",
+    "build/release-1.2/src/rtl/ddp_carry_save_tree.sv",
+    "build/release-1.2/src/rtl/ddp_cordic_stage.sv",
+    "build/release-1.2/src/rtl/ddp_cordic_gain.sv",
+    "build/release-1.2/src/rtl/ddp_fft_bf2i.sv",
+    "build/release-1.2/src/rtl/ddp_fft_bf2ii.sv",
+    "build/release-1.2/src/rtl/ddp_fft_twiddle.sv",
+    "build/release-1.2/src/rtl/ddp_burst_writer.sv",
+    "build/release-1.2/src/rtl/ddp_corner_buffer.sv",
+    "build/release-1.2/src/rtl/ddp_steer_rotator.sv",
+    "build/release-1.2/src/rtl/ddp_azimuth_fft.sv",
+    "build/release-1.2/src/rtl/ddp_range_corrector.sv",
+    "build/release-1.2/src/rtl/ddp_burst_sequencer.sv",
+    "build/release-1.2/src/rtl/ddp_ring_node.sv",
+    "build/release-1.2/src/rtl/monza_ddp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "monza_ddp_tb",
     "files": [
-      "tb/monza_ddp_tb.sv"
+      "build/release-1.2/src/tb/monza_ddp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/release-1.2/src/tests/cases"
     ],
     "seconds": 4,
     "plusargs": [
@@ -67,11 +67,11 @@
       "+test=framing",
       "+test=fullscale",
       "+test=gaps +seed=1",
-      "+test=gaps +seed=2"
+      "+test=saturation_count"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/ddp_model.py",
+  "model": "build/release-1.2/src/model/ddp_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x32_c2_bm_bist"
   ],
diff -ruN a/tb/monza_ddp_tb.sv b/tb/monza_ddp_tb.sv
--- a/tb/monza_ddp_tb.sv
+++ b/tb/monza_ddp_tb.sv
@@ -26,35 +26,41 @@
   localparam real RING_PHASE  = 13.37;
 
   localparam logic [3:0]  RING_WINDOW = 4'h4;
-  localparam logic [23:0] IDENT_VALUE = 24'hDD0001;
+  localparam logic [23:0] IDENT_VALUE = 24'hDD0002;
   localparam logic [23:0] ARM_VALUE   = 24'h000001;
   localparam logic [23:0] READ_FILL   = 24'hC3A55A;
 
   // Register offsets
-  localparam logic [3:0] REG_S0             = 4'h0;
-  localparam logic [3:0] REG_S1             = 4'h1;
-  localparam logic [3:0] REG_S2             = 4'h2;
-  localparam logic [3:0] REG_R0             = 4'h3;
-  localparam logic [3:0] REG_R1             = 4'h4;
-  localparam logic [3:0] REG_R2             = 4'h5;
-  localparam logic [3:0] REG_COMMIT         = 4'h6;
-  localparam logic [3:0] REG_STATUS         = 4'h7;
-  localparam logic [3:0] REG_BURST_COUNT    = 4'h8;
-  localparam logic [3:0] REG_COMMIT_COUNT   = 4'h9;
-  localparam logic [3:0] REG_FRAMING_ERRORS = 4'hA;
-  localparam logic [3:0] REG_LATENCY        = 4'hB;
-  localparam logic [3:0] REG_IDENT          = 4'hC;
+  localparam logic [3:0] REG_S0               = 4'h0;
+  localparam logic [3:0] REG_S1               = 4'h1;
+  localparam logic [3:0] REG_S2               = 4'h2;
+  localparam logic [3:0] REG_R0               = 4'h3;
+  localparam logic [3:0] REG_R1               = 4'h4;
+  localparam logic [3:0] REG_R2               = 4'h5;
+  localparam logic [3:0] REG_COMMIT           = 4'h6;
+  localparam logic [3:0] REG_STATUS           = 4'h7;
+  localparam logic [3:0] REG_BURST_COUNT      = 4'h8;
+  localparam logic [3:0] REG_COMMIT_COUNT     = 4'h9;
+  localparam logic [3:0] REG_FRAMING_ERRORS   = 4'hA;
+  localparam logic [3:0] REG_LATENCY          = 4'hB;
+  localparam logic [3:0] REG_IDENT            = 4'hC;
+  localparam logic [3:0] REG_SATURATION_COUNT = 4'hD;
 
   // Cases
-  localparam int CASES         = 8;
-  localparam int SCENE_A       = 0;
-  localparam int SCENE_B       = 1;
-  localparam int FULLSCALE_POS = 2;
-  localparam int FULLSCALE_NEG = 3;
-  localparam int COLUMN_EQUAL  = 4;
-  localparam int SATURATE      = 5;
-  localparam int RANDOM_FULL   = 6;
-  localparam int SCENE_A_ZERO  = 7;
+  localparam int CASES              = 11;
+  localparam int SCENE_A            = 0;
+  localparam int SCENE_B            = 1;
+  localparam int FULLSCALE_POS      = 2;
+  localparam int FULLSCALE_NEG      = 3;
+  localparam int COLUMN_EQUAL       = 4;
+  localparam int SATURATE           = 5;
+  localparam int RANDOM_FULL        = 6;
+  localparam int SCENE_A_ZERO       = 7;
+  localparam int FULL_SCALE_EXACT   = 8;
+  localparam int FULL_SCALE_CLIPPED = 9;
+  localparam int LAST_BEAM_CLIPPED  = 10;
+
+  localparam string CASE_FOLDER = "build/release-1.2/src/tests/cases/";
 
   typedef struct packed {
     logic        valid;
@@ -175,6 +181,12 @@
       finish_run();
   endtask
 
+  task automatic seed_random(input int value);
+    random_state = 32'h2545F491 ^ (32'(value) * 32'h9E3779B9);
+    if (random_state == 32'h0)
+      random_state = 32'h2545F491;
+  endtask
+
   task automatic next_random(output int value);
     random_state ^= random_state << 13;
     random_state ^= random_state >> 17;
@@ -214,19 +226,22 @@
   // -------------------------------------------------------------------------
 
   string       case_names [CASES] = '{"scene_a", "scene_b", "fullscale_pos", "fullscale_neg",
-                                      "column_equal", "saturate", "random_full", "scene_a_zero"};
+                                      "column_equal", "saturate", "random_full", "scene_a_zero",
+                                      "full_scale_exact", "full_scale_clipped", "last_beam_clipped"};
   logic [31:0] sample_words [CASES][SAMPLES];
   logic [31:0] beam_words   [CASES][SAMPLES];
   logic [23:0] coefficients [CASES][6];
+  int          saturates    [CASES];
   bit          case_loaded  [CASES] = '{default: 1'b0};
   logic [31:0] load_words   [SAMPLES];
   logic [23:0] load_coefs   [6];
+  logic [7:0]  load_step    [1];
 
   task automatic load_case(input int id);
     string stem;
     if (case_loaded[id])
       return;
-    stem = {"tests/cases/", case_names[id]};
+    stem = {CASE_FOLDER, case_names[id]};
     $readmemh({stem, ".coef.hex"}, load_coefs, 0, 5);
     foreach (load_coefs[k])
       coefficients[id][k] = load_coefs[k];
@@ -236,6 +251,13 @@
     $readmemh({stem, ".out.hex"}, load_words, 0, SAMPLES - 1);
     foreach (load_words[k])
       beam_words[id][k] = load_words[k];
+
+    // Step of SATURATION_COUNT for one burst of the case, 0 or 1
+    load_step[0] = 8'hFF;
+    $readmemh({stem, ".sat.hex"}, load_step, 0, 0);
+    if (load_step[0] > 8'h01)
+      mismatch($sformatf("%s.sat.hex holds no step of 0 or 1", stem));
+    saturates[id] = int'(load_step[0] == 8'h01);
     case_loaded[id] = 1'b1;
   endtask
 
@@ -437,6 +459,8 @@
   int      worst_burst        = 0;
   longint  receiver_from      = -1;
   int      receiver_complete  = 0;
+  int      saturating_bursts  = 0;
+  int      limit_beams        = 0;
 
   task automatic monitor_cycle();
     longint latency;
@@ -474,6 +498,7 @@
         expect_last.delete();
         meta_cycles.delete();
       end
+      saturating_bursts = 0;
       return;
     end
     if (smp_ready && cycle <= reset_release_cycle + RESET_HOLD)
@@ -494,6 +519,7 @@
           beam_column   = 0;
           beam_position = 0;
           meta_cycles.delete();
+          limit_beams   = 0;
         end
       end
       if (reading) begin
@@ -542,6 +568,8 @@
           mismatch($sformatf("%s column %0d position %0d: beam %h %h, expected %h %h",
                              case_names[read_case], beam_column, beam_position,
                              beam_i, beam_q, expected[31:16], expected[15:0]));
+        if (beam_i inside {16'h7FFF, 16'h8000} || beam_q inside {16'h7FFF, 16'h8000})
+          limit_beams++;
         beam_position++;
         if (beam_position == POSITIONS) begin
           beam_position = 0;
@@ -555,6 +583,7 @@
               worst_burst = int'(burst_cycles);
             last_beam_cycle = cycle;
             bursts_completed++;
+            saturating_bursts += saturates[read_case];
             reading = 1'b0;
             $display("%0.0f ns  burst %0d (%s) complete, %0d cycles after its last sample",
                      $realtime, bursts_completed, case_names[read_case], burst_cycles);
@@ -750,12 +779,28 @@
     arm(1'b1);
   endtask
 
+  // Steps of the bursts completed since the last core reset
+  function automatic logic [23:0] saturation_value();
+    return 24'(saturating_bursts % 256);
+  endfunction
+
   // Status values may be four ring cycles old.
   task automatic check_counts(input int bursts, input int commits, input int framing);
     wait_ring(6);
     expect_read(REG_BURST_COUNT, 24'(bursts), "BURST_COUNT");
     expect_read(REG_COMMIT_COUNT, 24'(commits), "COMMIT_COUNT");
     expect_read(REG_FRAMING_ERRORS, 24'(framing), "FRAMING_ERRORS");
+    expect_read(REG_SATURATION_COUNT, saturation_value(), "SATURATION_COUNT");
+  endtask
+
+  // BURST_COUNT and SATURATION_COUNT step after the last beam, so both still
+  // hold their old values while the last column leaves.
+  task automatic check_counts_in_last_column(input int bursts);
+    wait_column(COLUMNS - 1);
+    expect_read(REG_BURST_COUNT, 24'(bursts), "BURST_COUNT while the last column leaves");
+    expect_read(REG_SATURATION_COUNT, saturation_value(), "SATURATION_COUNT while the last column leaves");
+    if (!reading)
+      mismatch("the last beam left before the counts were read");
   endtask
 
   // Reads of one register on consecutive ring cycles
@@ -774,20 +819,24 @@
     end
   endtask
 
-  // Status reads around a core reset: refused in reset and for three ring
-  // cycles after the release, answered from the sixth.
+  // Status reads around a core reset: refused in reset and in the first four
+  // ring cycles after the release, answered from the sixth. The release is
+  // asynchronous to the ring clock, so the fifth may go either way.
   task automatic judge_core_reset_reads(input logic [3:0] offset, input int count,
                                         input bit value_known, input logic [23:0] value,
                                         output logic [23:0] last_value);
     int after;
     bit answered_after = 1'b0;
+    bit first_seen     = 1'b0;
     last_value = 24'h0;
     for (int k = 0; k < count; k++) begin
       after = read_edges[k] - core_release_ring_edge;
+      if (after == 1)
+        first_seen = 1'b1;
       if (read_edges[k] > core_assert_ring_edge && after <= 0) begin
         if (read_results[k].ack)
           mismatch($sformatf("status read at offset %h acknowledged during core reset", offset));
-      end else if (after >= 1 && after <= 3) begin
+      end else if (after >= 1 && after <= 4) begin
         if (read_results[k].ack)
           mismatch($sformatf("status read at offset %h acknowledged %0d ring cycles after core reset release",
                              offset, after));
@@ -802,6 +851,8 @@
         last_value = read_results[k].data;
       end
     end
+    if (!first_seen)
+      mismatch("no status read in the first ring cycle after the core reset release");
     if (!answered_after)
       mismatch("no status read reached the sixth ring cycle after the core reset release");
   endtask
@@ -868,6 +919,11 @@
       @(negedge clk);
   endtask
 
+  task automatic wait_column(input int column);
+    while (!(reading && beam_column >= column))
+      @(negedge clk);
+  endtask
+
   task automatic start_run(input longint budget);
     logic        acked;
     logic [23:0] value;
@@ -1177,6 +1233,8 @@
 
   // Status reads across a core reset
   task automatic test_status_reset();
+    logic [3:0]  status_offsets [5] = '{REG_STATUS, REG_BURST_COUNT, REG_COMMIT_COUNT,
+                                        REG_FRAMING_ERRORS, REG_SATURATION_COUNT};
     logic [23:0] value;
     start_run(26000);
 
@@ -1187,7 +1245,7 @@
     wait_bursts(1);
     check_counts(1, 1, 1);
 
-    for (int k = 0; k < 4; k++) begin
+    foreach (status_offsets[k]) begin
       fork
         begin
           core_reset_assert();
@@ -1199,11 +1257,11 @@
           wait_cycles(RESET_HOLD);
           sample_queue.delete();
         end
-        ring_read_train(REG_STATUS + 4'(k), 24);
+        ring_read_train(status_offsets[k], 24);
       join
       if (accepted != SAMPLES + 1)
         mismatch("sample accepted within three cycles of the core reset release");
-      judge_core_reset_reads(REG_STATUS + 4'(k), 24, 1'b1, 24'h0, value);
+      judge_core_reset_reads(status_offsets[k], 24, 1'b1, 24'h0, value);
     end
 
     // Registers outside the status group answer during a core reset.
@@ -1212,6 +1270,7 @@
     expect_read(REG_LATENCY, 24'(latency_register), "LATENCY during core reset");
     expect_read(REG_S0, coefficients[SCENE_A][0], "S0 during core reset");
     expect_read_refused(REG_BURST_COUNT, "BURST_COUNT during core reset");
+    expect_read_refused(REG_SATURATION_COUNT, "SATURATION_COUNT during core reset");
     core_reset_release();
     check_counts(0, 0, 0);
   endtask
@@ -1234,7 +1293,7 @@
     check_counts(0, 0, 0);
     for (int k = 7; k < 16; k++)
       expect_write(4'(k), 24'h5A0000 | 24'(k), 1'b0, "read-only or unmapped offset");
-    for (int k = 13; k < 16; k++)
+    for (int k = 14; k < 16; k++)
       expect_read_refused(4'(k), "unmapped offset");
     expect_read(REG_LATENCY, 24'(LATENCY_VALUE), "LATENCY after refused write");
     expect_read(REG_IDENT, IDENT_VALUE, "IDENT after refused write");
@@ -1405,14 +1464,110 @@
     check_counts(4, 4, 0);
   endtask
 
-  // Random gaps in smp_valid
+  // Random gaps in smp_valid, one burst from the seed and one from the next
   task automatic test_gaps();
-    start_run(36000);
+    start_run(72000);
 
-    commit(RANDOM_FULL);
-    push_burst(RANDOM_FULL, RANDOM_FULL, 12);
-    wait_bursts(1);
-    check_counts(1, 1, 0);
+    for (int k = 0; k < 2; k++) begin
+      seed_random(seed + k);
+      commit(RANDOM_FULL);
+      push_burst(RANDOM_FULL, RANDOM_FULL, 12);
+      wait_bursts(k + 1);
+      check_counts(k + 1, k + 1, 0);
+    end
+  endtask
+
+  // Saturating and clean bursts, a ring reset and a core reset in the read
+  // of a saturating burst, complete bursts after the core reset, and bursts
+  // at the output limit
+  task automatic test_saturation_count();
+    int          order [2] = '{SATURATE, SCENE_B};
+    int          limits [3] = '{FULL_SCALE_EXACT, FULL_SCALE_CLIPPED, LAST_BEAM_CLIPPED};
+    logic [23:0] value;
+    start_run(170000);
+
+    // Saturating and clean bursts in one sequence
+    foreach (order[k]) begin
+      commit(order[k]);
+      push_burst(order[k], order[k], 0);
+      check_counts_in_last_column(k);
+      wait_bursts(k + 1);
+      check_counts(k + 1, k + 1, 0);
+    end
+    if (saturating_bursts == 0 || saturating_bursts == $size(order))
+      mismatch($sformatf("%0d of %0d bursts saturate, the sequence needs both kinds",
+                         saturating_bursts, $size(order)));
+
+    // Ring reset alone in the middle of the read
+    commit(FULLSCALE_NEG);
+    if (saturates[FULLSCALE_NEG] == 0)
+      mismatch("the burst across the ring reset does not saturate");
+    push_burst(FULLSCALE_NEG, FULLSCALE_NEG, 0);
+    wait_column(COLUMNS / 2);
+    expect_read(REG_SATURATION_COUNT, saturation_value(), "SATURATION_COUNT before the ring reset");
+    ring_reset_read_train(3, REG_SATURATION_COUNT, 14);
+    judge_ring_reset_reads(REG_SATURATION_COUNT, 14, 1'b1, saturation_value(), value);
+    if (!reading)
+      mismatch("the burst ended before the reads after the ring reset");
+    check_counts_in_last_column(2);
+    wait_bursts(3);
+    check_counts(3, 3, 0);
+
+    // Core reset alone in the read of a saturating burst, after full-scale
+    // beams have left
+    commit(SATURATE);
+    if (saturates[SATURATE] == 0)
+      mismatch("the burst cut by the core reset does not saturate");
+    push_burst(SATURATE, SATURATE, 0);
+    wait_column(COLUMNS - 28);
+    if (limit_beams == 0)
+      mismatch("no beam at full scale left before the core reset");
+    expect_read(REG_SATURATION_COUNT, saturation_value(), "SATURATION_COUNT before the core reset");
+    if (saturating_bursts == 0)
+      mismatch("no saturating burst counted before the core reset");
+    $display("%0.0f ns  core reset in column %0d, %0d beams at full scale have left",
+             $realtime, beam_column, limit_beams);
+    fork
+      begin
+        core_reset_assert();
+        wait_cycles(40);
+        core_reset_release();
+      end
+      ring_read_train(REG_SATURATION_COUNT, 24);
+    join
+    judge_core_reset_reads(REG_SATURATION_COUNT, 24, 1'b1, 24'h0, value);
+    if (cut_bursts != 1)
+      mismatch("the core reset in the read did not cut the burst");
+    check_counts(0, 0, 0);
+
+    // Counting restarts with the next complete burst. A clean burst on the
+    // cleared coefficients comes first, so that a saturation of the cut
+    // burst that survived the reset would show.
+    push_burst(SCENE_A, SCENE_A_ZERO, 0);
+    if (saturates[SCENE_A_ZERO] != 0)
+      mismatch("the burst after the core reset saturates");
+    check_counts_in_last_column(0);
+    wait_bursts(4);
+    check_counts(1, 0, 0);
+    commit(SATURATE);
+    push_burst(SATURATE, SATURATE, 0);
+    check_counts_in_last_column(1);
+    wait_bursts(5);
+    check_counts(2, 1, 0);
+
+    // A part that leaves at -32,768 without clipping is no step, the same
+    // part clipped by two LSB is one, and so is the last beam clipped alone.
+    foreach (limits[k]) begin
+      commit(limits[k]);
+      push_burst(limits[k], limits[k], 0);
+      check_counts_in_last_column(k + 2);
+      wait_bursts(k + 6);
+      if (limit_beams == 0)
+        mismatch($sformatf("%s left no beam at full scale", case_names[limits[k]]));
+      check_counts(k + 3, k + 2, 0);
+    end
+    if (saturates[FULL_SCALE_EXACT] != 0 || saturates[FULL_SCALE_CLIPPED] == 0)
+      mismatch("the bursts at the output limit need one without a step and one with");
   endtask
 
   // -------------------------------------------------------------------------
@@ -1422,9 +1577,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
-    if (random_state == 32'h0)
-      random_state = 32'h2545F491;
+    seed_random(seed);
     $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
@@ -1439,6 +1592,7 @@
       "framing":           test_framing();
       "fullscale":         test_fullscale();
       "gaps":              test_gaps();
+      "saturation_count":  test_saturation_count();
       default:             mismatch($sformatf("unknown test %s", test_name));
     endcase
 
