Release 1.3: the ring node's reset faults mended. The shadow registers' clock
gates open only while the node is out of reset, so a write beat during a ring
reset or at the two ring edges after its release loads nothing, and the
status read guard reads the core-in-reset flag only through the ring-clock
register core_running_delayed, so one register decides the acknowledge and
the data of a beat. The burst sequencer's comment on the shadow crossing
states the premise that now holds. No port, register or clock gate is added.
Apply with patch -p1 in a folder that holds release 1.2's patched rtl/.

diff -ruN a/rtl/ddp_burst_sequencer.sv b/rtl/ddp_burst_sequencer.sv
--- a/rtl/ddp_burst_sequencer.sv
+++ b/rtl/ddp_burst_sequencer.sv
@@ -168,7 +168,10 @@
   );
 
   // The ring refuses shadow writes from ARM until the acknowledge has come
-  // back, so the shadow bits are steady here and need no synchronizer.
+  // back, and loads none while its own reset holds it. A ring reset clears
+  // the request, which this domain sees fall within three cycles, while the
+  // ring takes no shadow write for at least two ring cycles (80 ns). The
+  // shadow bits are therefore steady here and need no synchronizer.
   always_ff @(posedge coefficient_clk or negedge rst_n) begin
     if (!rst_n) begin
       coefficient <= '0;
diff -ruN a/rtl/ddp_ring_node.sv b/rtl/ddp_ring_node.sv
--- a/rtl/ddp_ring_node.sv
+++ b/rtl/ddp_ring_node.sv
@@ -131,10 +131,16 @@
     end
   end
 
-  // A core reset shorter than a ring cycle can tear the Gray sample taken at
-  // the first edge after its release. That sample reaches the read mux one
-  // edge after the flag clears, so the flag is held one cycle longer.
-  assign status_ready = core_running & core_running_delayed & (refill_count == REFILL_CYCLES);
+  // rst_n clears the core-in-reset flag at any point of the ring period, so
+  // the node reads it only through core_running_delayed: one register takes
+  // the decision for the acknowledge and the data of a beat. A status read at
+  // the first ring edge after rst_n falls is therefore still served, with
+  // the counts settled before the reset. The register also holds the flag
+  // one cycle longer than its synchronizer after the release, because a core
+  // reset shorter than a ring cycle can tear the Gray sample taken at the
+  // first edge after the release, and that sample reaches the read mux one
+  // edge after the synchronizer's output rises.
+  assign status_ready = core_running_delayed & (refill_count == REFILL_CYCLES);
 
   // Beat decode
   logic [3:0] offset;
@@ -207,14 +213,17 @@
     end
   end
 
-  // Shadow registers have no reset and load through their own gates
+  // Shadow registers have no reset and load through their own gates. A gate
+  // opens only while the node is out of reset: during a ring reset and at
+  // the two ring edges after its release, where rst_n also holds ring_out_*
+  // low, a write beat loads nothing.
   for (genvar index = 0; index < 6; index++) begin : g_shadow
     logic        shadow_clk;
     logic [23:0] value;
 
     ddp_clock_gate u_shadow_gate (
       .clk       (clk),
-      .enable    (shadow_load[index]),
+      .enable    (shadow_load[index] & rst_n),
       .scan_en   (scan_en),
       .gated_clk (shadow_clk)
     );
