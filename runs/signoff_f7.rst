=====================================================================
Run F7: make signoff of releases 1.0, 1.1 and 1.2
=====================================================================

1 What was run
==============

F7 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on
a fresh clone of commit 6f6b713, with an empty build folder and an empty
HOME. make rebuilt release 1.0 from synthesis to GDS and started its
sign-off part (SO19), ran release 1.1's port buffer ECO (E10) and started
its part (SO20), and ran release 1.2's part in the foreground: the patched
copy, its synthesis, the netlist comparison, the ECO (E11), the GDS, the
views, the sign-off command (SO21) beside the own checks, and the views
check. make exited with 2 after 10,598 s. Release 1.2's sign-off
command failed one check, ``rebuilt``, because the committed views came
from a trial on another release 1.1 database (section 4). Releases 1.0 and
1.1 printed SIGNOFF PASS, and every project check of all three releases
passed, the views checks included.

Commit 6f6b713 is release 1.2's change with the stage as trial E9 left it
(section 2) and the views of E9. Release 1.0's flow, scripts and RTL are
those of release 1.1's commit 4e785c9. The configurations of releases 1.0
and 1.1 differ from 4e785c9 in two ways that change nothing they check:
their frozen RTL's design and faults moved from monza_ddp_common.toml into
monza_ddp_design_1_0.toml, which they now include, so that release 1.2
can include the shared settings with a design of its own, and release
1.1's committed views moved to views/release-1.1/.

Release 1.0's synthesis gave the netlist of F3 to F5 this time (sha256
58c31bef...), not F6's, and the final database is byte-identical to F3's,
F4's and F5's (350db7a5...). E10's database equals E3's and E4's
(4b27cb1b...). So F7's release 1.1 database is not the one of F6 on which
the trials of release 1.2's ECO ran (section 2.3).

The flow stages took, on eight threads with the other parts beside them:
synthesis 180 s, placement 627 s (P18), scan stitching 101 s, clock tree
316 s (C13) and routing 3,291 s (R11). Release 1.2's synthesis took 131
s, the netlist comparison 39 s and the ECO 1,962 s (E11).

2 The ECO stage
===============

2.1 Method
----------

No tool computes a functional patch, so the stage is built from three
steps that make runs in turn (mk/release_1_2.mk):

1. ``make release-1.2-src`` copies rtl/, tb/, model/, tests/cases/ and
   design.json to build/release-1.2/src, applies
   eco/release-1.2/saturation_count.patch and eco/release-1.2/bench.patch
   with ``patch -p1 --fuzz=0``, and runs the patched model's case generator
   there. ``make synth-1.2`` synthesizes the patched RTL with the frozen
   synthesis settings into build/release-1.2/synth.
2. eco/cone_patch.py compares release 1.0's synthesis netlist (release 1.1
   changed no logic) with the patched one, register by register. Every
   input pin of a flip-flop, latch, clock gate or macro and every output
   port is a sink. A sink is unchanged when its function over the sources
   (register outputs, ports, constants) is the same in both netlists, found
   by random simulation and proven over a small cut or by satisfiability,
   and changed when simulation or a proof finds a difference. Registers are
   matched by name, by their output net's name, and, where Yosys gave a
   delay line other names, by equal input functions within their name
   family. The changed sinks' fan-in cones of the patched netlist are
   written as a Tcl patch, with buffers looked through.
3. eco/saturation_count.tcl applies the patch to release 1.1's final
   database. It copies the cones as new cells and nets, moves the changed
   sinks to them, and removes the old cones' gates that nothing loads any
   more. Each new cell goes to the mean place of what it connects to, and
   detailed placement legalizes the new cells alone, with every start cell
   LOCKED and the fill taken out. The new flops become scan flops, join
   the clock leaf of their own domain (behind the clock gate of the
   patched synthesis) nearest to them with room under the fanout limit of
   8, and are stitched into the four chains: the ring clock's flops into
   chain 3's ring segment between its lockup latches, the core clock's
   into the shortest chains, a synchronizer's two stages together, and the
   chains then balanced by moving flops across the boundaries of
   neighbouring chains. A source net whose buffer tree is full gets a
   buffer that takes its nearest load. Hold at the new endpoints is checked
   on placement estimates, with delay cells where short. The changed nets
   are routed by the incremental global router and the detailed router,
   antennas repaired with every start cell LOCKED, fill put back, and the
   database, DEF, netlist, SPEF and scan chain file written. Every step
   stops with an error if its result is wrong: a new flop without a clock,
   reset, enable or scan connection, a start cell moved or changed, a new
   input left undriven, a changed net without wires, unbalanced chains,
   router markers or antenna violations.

2.2 The patch
-------------

The comparison of the patched synthesis netlist with release 1.0's, from
eco/cone_patch.py's report, is summarized below.

=============================================  ===========================
Item                                           Count
=============================================  ===========================
Registers matched by name                      5,268
Registers matched by output net                21
Registers matched by input function            90 (FFT delay line)
New registers                                  42
Sinks compared                                 17,592
Sinks changed (start cells)                    25
Logic cells copied                             382
New nets                                       424
Run time                                       28 s (39 s in F7)
=============================================  ===========================

The 42 new registers are the range corrector's saturation bit (behind the
corrector's clock gate), the sequencer's per-burst flag, count and Gray
copy (17, on the free core clock), and the ring node's 8 synchronizers of
two stages and 8 settled bits (24, on ``ring_clk``). The 25 changed sinks
are the D inputs of ``ring_out_ack`` and the 24 ``ring_out_data`` bits,
since a read of 0xD is now answered. Their old and new cones hold 128 to
222 and 148 to 246 logic cells of the synthesis netlists, and 43 to 83
cells of each new cone are copied (the rest are shared with other sinks).
Random simulation alone, with 16,384 vectors, took 23 of the 25 changed
sinks as unchanged, because those reads differ only at one address in
2,048. The proofs found them.

2.3 Trials
----------

Four trials ran the stage on run F6's release 1.1 database in the working
build, with the patch of a synthesis of the same patched RTL. Each found a
fault of the stage, which was mended before the next.

* E6 stopped in the incremental global route with a segmentation fault in
  ``GlobalRouter::updateDirtyRoutes``. The stage had destroyed the nets of
  the removed gates during the incremental route, and the router still
  held one of them. The nets are now destroyed after
  ``global_route -end_incremental``, and the stage checks that they have
  gained no connection.
* E7 routed clean, but antenna repair legalized its diodes by moving a
  start cell (``place14338``), and the stage stopped. Antenna repair now
  runs with every start cell LOCKED, one iteration a round.
* E8 passed the stage. Its sign-off run SO17 passed 29 checks, among them
  equiv, rtl, gatesim, crossings, frozen, slack, drc, lvs and power, and
  failed four. Electrical: twelve new gates drove up to 50 loads and their
  reset nets slewed to 2.854 ns against 2.507 ns, because the patch looks
  through the synthesis buffers, and four ring inputs met new logic at the
  pin rather than behind their port buffers. Goals: the sign-off command
  counted 1,144 rerouted nets against a bound of 800, since it counts the
  neighbours that the detailed router moves too. Faults: the S2 copy
  written for the patched corrector kept ``beam_valid``'s reset, so no
  run failed on it. Record: release 1.2 had no row yet. The stage now
  buffers every new net above the fanout limit over groups of its loads
  and joins inputs behind their port buffers, the bound was re-derived,
  and the S2 copy removes the reset as the original does (it then failed
  ``core_reset_read`` and ``saturation_count``).
* E9, the stage as released, passed. Its sign-off run SO18 on the
  working build passed every check but ``record`` (32 passed), which had
  no row for release 1.2 yet, with 476 cells added, 293 removed and 1,183
  nets rerouted. Release 1.2's views were first written from E9, at
  commit c937044. F7's E11 repeated E9 on F7's own release 1.1 database,
  with the same cells added and removed (section 3).

The tool's own lines of E9:

.. code-block:: text

   ECO old cones: 397 logic cells
   ECO split net14342: eco12_split0 takes eco12_26 for eco12_30/A
   ECO split net14338: eco12_split2 takes _116409_ for eco12_118/B1
   ECO removed 293 cells of the old cones
   ECO fanout buffers: 42
   max displacement           46.2 u
   [INFO DRT-0199]   Number of violations = 1168.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 10 net violations.
   [INFO GRT-0015] Inserted 13 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.

Ten buffers split nine nets that were at the fanout limit, among them
the net behind the port buffer of ``ring_in_addr[2]``, which the new read
decode of 0xD needs at many gates. Each took over one load of its net.
No delay cell was needed: every new endpoint had at least
0.10 ns of hold at fast on placement estimates. The third antenna round
was the last that the stage allows, and it cleared the last violation.

3 Release 1.1 against release 1.2
=================================

The table gives release 1.1's figures from F7's SO20 and release 1.2's
from SO21, on the layouts that F7 built (E10 and E11), with the ECO's own
figures from E11's stage report.

==================================  ========================  ========================
Item                                1.1 (E10, SO20)           1.2 (E11, SO21)
==================================  ========================  ========================
Placed cells, without fill          55,096                    55,294
Logic cells, without buffers        41,902                    41,981
Standard-cell area                  839,124 um2               843,413 um2
Setup, slow                         +1.243021 ns              +1.243022 ns
Hold, worst of modes and corners    +0.030065 ns              +0.030054 ns
clk port register skew, slow        0.43135 ns                0.43167 ns
Power on the workload, typical      40.147 mW                 40.304 mW
Idle to busy standard-cell power    6.85%                     7.20%
Scan chain lengths                  1,337 to 1,338            1,348 to 1,349
Wire length                         2,339,616 um              2,384,997 um
Vias                                339,539                   343,168
cells_added, cells_removed          3, 0 (on release 1.0)     476, 293
nets_rerouted                       6 (on release 1.0)        1,186
==================================  ========================  ========================

Setup and hold are where release 1.1 left them: the worst setup path is
the same FFT path, and the worst hold path at fast the same rotator input
(+0.030054 ns against +0.030065 ns). E11 itself reported +1.243 ns and
+0.030 ns on the flow's extraction, with release 1.1's +1.243 and +0.030
before it. Power rose by 0.16 mW, and the idle ratio from 6.85% to 7.20%
(3.006 mW idle, 41.781 mW busy), since the new ring flops and their
synchronizers run on the free ``ring_clk``. The chains grew by the 42 new
flops and were balanced to within one flop.

The stage's cell report accounts for every cell. Added (491 in the
report, 476 by the sign-off command, which leaves antenna diodes aside):
the 42 new flops as ``sg13g2_sdfrbpq_1``, the 382 copied logic cells, 42
fanout buffers, 10 buffers that split a source net at the fanout limit,
and 15 antenna diodes. Removed (293): gates of the old cones of the 25
changed sinks that nothing loaded any more, 31 of them ``sg13g2_buf_1``
repair buffers of release 1.0's flow, and no diode. No delay cell was
added. The frozen table's exceptions are exactly the 293 removed gates and
the 42 new flops as added clock sinks, and the own frozen table check
found E11's report equal to the committed table (section 5).

4 Sign-off of release 1.2
=========================

SO21, the sign-off command in F7, printed::

  SIGNOFF FAIL monza_ddp_1_2 (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

Every check but ``rebuilt`` passed:

* frozen 7 of 7: ports, pins, pin order, outline, placement (293 changes,
  all excepted) and clock tree (42 changes, all excepted) kept;
* goals: cells_added 476 (at most 600), cells_removed 293 (at most 397),
  nets_rerouted 1,186 (at most 1,500), with the locked goals
  ``bench_burst_cycles`` 8,296 and ``bench_latency_cycles`` 102;
* equiv against the patched synthesis netlist and rtl against the patched
  RTL, both with scan held off;
* crossings 10 of 10, with the new Gray count from its own file;
* slack in ``func`` and ``shift`` at slow, typical and fast, setup
  +1.243 ns and hold +0.030054 ns the worst;
* electrical, with the worst fanout at 8 of 8 and no port meeting logic
  without its buffer;
* gatesim 24 of 24, bench 16 of 16, coverage 99.79% of lines (476 of 477)
  and 99.015% of branches (201 of 203), mutants 30 of 30 and 19 of 20
  control (survivor 94, release 1.0's);
* faults 11 of 11: the eight of the frozen RTL on the patched copy and the
  three of release 1.2;
* routing, antenna, placement, grid, macros, power 40.304 mW, IR drop
  0.065%, DRC of the main deck with 0 markers, LVS with 207,478 instances,
  55,493 nets and 170 ports compared and no fault.

``rebuilt`` failed on the slow and fast models: 230 and 199 entries of
the committed views differed from those that F7 built, among them
``ring_clk``'s pin capacitance (0.0286 against 0.0348 pF at slow) and the
constraints of ``ring_in_ack``. The committed views had been written from
trial E9, which ran on F6's release 1.1 database. F6's synthesis had
numbered eight buffers in another order than F3 to F5 and F7, so its
layout was routed a little differently (runs/signoff_f6.rst, section 2).
A port buffer ECO that reroutes six nets carries that over within the
check's tolerance, as the release 1.1 views showed, but this ECO reroutes
about 1,200 nets, and the clock root and ring input nets near the new
cells came out differently. The views were written again from F7's own
release 1.2 layout (commit 90d5e2a, by ``make views-1.2`` on F7's
database in a clean checkout of 6f6b713), and they equal F7's. The
release run (section 6) ran with them.

``--record`` wrote release 1.2's 19 figures to runs/signoff.csv, and
moved releases 1.0 and 1.1's rows back to F5's figures (section 7),
committed as dd03461.

5 Project checks on release 1.2
===============================

``make signoff-1.2-checks`` ran beside SO21, and every check passed. Their
last lines:

.. code-block:: text

   PASS  scan chains                        4 complete, lengths 1349 1348 1348 1348
   FLOORPLAN CHECK PASSED
   FOUR STATE PASS
   SCAN CHAIN FILE PASS: build/release-1.2/3_2_stitch_scan_chains.txt
   SCAN SHIFT PASS
   IDLE POWER PASS ratio 7.20%
   CLOCK TREE PASS
   PASS  input pin capacitance <= 20 fF           77 inputs, worst smp_first 13.0 fF
   PASS  first cell <= 50 um from pin             77 inputs and 89 outputs, worst beam_q[13] 49.4 um
   PASS  hold_func_driven from inputs >= 0        worst 0.065 ns
   PASS  hold_func_ideal from inputs >= 0         worst 0.058 ns
   PASS  hold_shift_driven from inputs >= 0       worst 0.062 ns
   PASS  hold_shift_ideal from inputs >= 0        worst 0.057 ns
   PORTS CHECK PASS
   FROZEN TABLE PASS

The four-state check ran on the patched RTL, and the scan shift simulation
on E11's netlist with the chain file that E11 wrote, which it traced and
found equal. The idle power check ran the workload of the patched bench
on E11's netlist: 3.006 mW idle against 41.781 mW busy (release 1.1 in
F6: 6.85%). The clock tree check gave a register skew of 0.736 ns on clk
and 0.103 ns on ``ring_clk`` at slow, against 0.971 ns, and insertion of
at most 4.206 ns (release 1.1: 4.198 ns), against 4.855 ns. The port pin
check gave release 1.1's figures for pin capacitance and distances, and
hold from every input of at least +0.057 ns without a driver (release
1.1: +0.064 ns). The frozen table check found that E11 removed and added
exactly the cells that the committed table lists, which trial E8 gave.
``make views-check-1.2`` then passed: the views of E11 time both modes at
slow and fast within 25 ps of SO21.

6 Release run and extra DRC rules
=================================

SO22 is ``signoff run signoff/monza_ddp_1_2.toml --release`` in F7's
clone, brought to commit dd03461 (the views written from E11 and the
record that F7 renewed), on E11's layout. It took 1,891 s and printed::

  SIGNOFF PASS monza_ddp_1_2: 33 passed; not applicable: levels

``rebuilt`` passed 3 of 3 and ``record`` 21 of 21, and every figure
equals SO21's but the RTL simulation time.

The kit's extra DRC rules ran on their own on the GDS of trial E9
(``signoff run signoff/monza_ddp_extra_rules.toml -D
layout=build/release-1.2 --only drc``, started during F7). It had not ended when this record was written, so its result is not
part of it.

7 Releases 1.0 and 1.1 in F7
============================

Both printed SIGNOFF PASS, and every own check passed, as in F6:

.. code-block:: text

   SIGNOFF PASS monza_ddp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS monza_ddp_eco: 32 passed; not applicable: levels, record

Their figures equal F5's (runs/signoff_f5.rst), to the last digit of the
record, since F7 rebuilt F5's databases: setup +1.243022 and +1.243021
ns, hold +0.029949 and +0.030065 ns, power 40.1468 and 40.1471 mW. The
record that F7 renewed therefore moved their rows back from F6's figures
to F5's, in the sixth significant digit. Release 1.1's own checks gave
idle power 6.85%, the clock tree, port pin, floorplan, scan shift and
views checks passing, and ``rebuilt`` passed on the views that moved to
views/release-1.1/.

8 What was not checked, and what is open
========================================

* The equivalence and RTL checks compare with scan held off, as in
  releases 1.0 and 1.1. The new flops' scan connections are covered by the
  scan shift simulation with the ECO's chain file (section 5).
* The kit's extra DRC rules are left out of the configuration, as for the
  other releases. They ran on their own on the GDS of trial E9 (section
  6), not on F7's.
* Density is not checked, and the block has no metal fill.
* Synthesis is not repeatable byte for byte (runs/signoff_f6.rst, section
  2). The patched synthesis also gave one FFT delay line's flops other
  names than release 1.0's: ``u_fft.pair2_butterfly1.line_q`` stands as
  four words of 36 bits in release 1.0's netlist and as two words of 72 in
  the patched one, so the same name means another flop. eco/cone_patch.py
  pairs these 144 flops by their input functions, and the sign-off
  command's equivalence check, which handles renamed registers, proves the
  result. The frozen RTL synthesized alone keeps four words, so the
  patch's other modules change how Yosys names this memory.
* The ECO copies each cone down to register outputs and ports. Each
  domain's reset of the new flops therefore comes from a copy of that
  domain's reset bypass multiplexer (``scan_mode`` selecting the reset pin
  or the synchronizer), beside the existing one, and not from the existing
  reset net. The crossings check passed with them.
* New flops joined the nearest clock leaf of their domain with room under
  the fanout limit, 110 to 230 um from the place that their logic gave
  them, since the leaves around the sequencer and the ring node already
  drive eight sinks. The clock tree check and hold at fast passed with
  them (sections 4 and 5).
* Ten start cells' inputs moved behind new buffers where a source net was
  at the fanout limit (section 2.3). They are the only start cells whose
  connections changed outside the changed sinks and the scan links.
* The bench reaches neither the count's wrap at 256 nor a core reset in the
  three cycles between a burst's last beam and its count step, and at the
  default data width +32,767 cannot leave unclipped (the output is even),
  so only -32,768 is covered as an unclipped full-scale part
  (doc/verification.rst).
* Hold at fast keeps +0.030 ns, the clk port register skew is 0.43 ns of
  the 0.5 ns budget, and ``beam_q[13]``'s driver lies 49.4 um from its pin,
  as in release 1.1.

9 Picture
=========

runs/monza_ddp_1_2_cells.png (``make picture-1.2`` on E11's database)
shows the window in which 471 of the 491 added cells stand, in the south
east of the die near the ring ports (x 1,824 to 2,238 um, y 16 to 483
um), with the added cells highlighted in green and the nets left out. The
other 20 lie farther away.
