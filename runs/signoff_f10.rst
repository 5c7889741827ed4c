=====================================================================
Run F10: make signoff of releases 1.0, 1.1 and 1.2, repeatable build
=====================================================================

1 What was run
==============

Run F7 (runs/signoff_f7.rst) failed release 1.2's ``rebuilt`` check on
views written from another release 1.1 layout, and that layout differed
because synthesis did not repeat. This record covers what was done about
it, in this order, and the whole run that followed:

* Synthesis probes on scratch clones of commit fca60cf (section 2).
* Run F8, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``
  on a clean clone of fca60cf. Its synthesis gave a netlist that no
  earlier run had given (sha256 87d430a0...), so its layouts could not
  match the committed views. It was stopped during release 1.0's routing
  and gave no other result.
* Commit 92a9f6b pinned Yosys to one thread. Six probes and run V1 then
  gave one netlist, and V1 built the three releases' layouts and views
  on it (section 3). The rebuilt release 1.0 and 1.1 layouts differed
  from the first builds enough that their committed timing models failed
  ``rebuilt``, and their worst hold at fast was +0.029619 ns, so release
  1.2's ECO was given a hold closure on its extracted layout (section 4).
* Run F9, the whole run on a clean clone of the commit with V1's views
  (cc17ae2), was stopped after synthesis: the pinned synthesis gave
  87d430a0 there, not V1's 820e5f41, and later pinned probes gave both
  and 58c31bef too. Pinning the thread count had not made synthesis
  repeatable.
* Commits d7f0fb2 and c0f2e4e dropped the pin and gave the last block of
  the synthesis netlist's pass-through buffers canonical names instead
  (section 2). Every netlist seen became the same file. Run V2, on the
  first version, which renamed far more buffers, was stopped after a
  placement 5.5 ns worse.
* Run V3 built the three releases' layouts and views on the canonical
  netlist, and the views of all three releases were committed from it
  (59ff45e).
* Run F10, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release``
  on a clean clone of commit 59ff45e, with an empty build folder and
  an empty HOME. It rebuilt all three releases from synthesis on and ran
  each configuration's sign-off command with the release bars, beside
  the project's own checks (sections 5 to 8).

F10 ran for 4,558 s and make exited with 0. All three configurations
printed SIGNOFF PASS with the release bars, ``rebuilt`` and ``record``
among their checks, and every project check of the three releases
passed, the views checks included::

  SIGNOFF PASS monza_ddp: 31 passed; not applicable: lock, frozen, levels
  SIGNOFF PASS monza_ddp_eco: 32 passed; not applicable: lock, levels
  SIGNOFF PASS monza_ddp_1_2: 32 passed; not applicable: lock, levels

``lock`` found no locked limits folder beside the clone, and ``levels``
applies to blocks with levels below them. Release 1.0 has no
frozen table.

2 Synthesis order
=================

The synthesis netlists of runs F3 to F7 had differed only in the names
of a few buffers (runs/signoff_f6.rst, section 2). To find out how often,
``make build/monza_ddp/1_synth.odb`` ran several times in scratch clones.
Each row gives the sha256 of build/monza_ddp/1_synth.v, first eight
digits.

===========================================  ======================================
Runs                                         Netlist
===========================================  ======================================
fca60cf, NUM_CORES=2, three runs             58c31bef, 42279cba, 0df7f3ea
The same, address randomization off          58c31bef, 9e915337, 58c31bef
F8, fca60cf, NUM_CORES=8                     87d430a0
``YOSYS_MAX_THREADS=1``, NUM_CORES=2, six    820e5f41 in all six
92a9f6b (pinned), NUM_CORES=8: one probe,    820e5f41, 820e5f41
and V1
cc17ae2 (pinned): F9 and three probes        87d430a0, 58c31bef, 820e5f41,
                                             820e5f41
The same with slang on one thread, twelve    87d430a0 in ten, 58c31bef in two
d7f0fb2, three probes, raw netlists          019ccfdc, de9bb31a, 1154213a
Canonical block (c0f2e4e) of all the above   b84a4717
===========================================  ======================================

In every pair compared, the netlists held the same buffers with the same
input and output nets, and only the instance names differed: 21 names
between the pinned netlist and F8's, carrying the ``scan_out`` ties, the
CORDIC sign copies and the FFT butterflies' pass-through buffers, which
Yosys's ``insbuf`` inserts at the end of synthesis. Turning address
randomization off did not help, nor did one thread for Yosys's thread
pool (``YOSYS_MAX_THREADS``) and for the slang front end: runs in a row
tended to agree, and runs at another time did not. The source of the
order was not found.

The netlist is therefore put in a canonical order after synthesis.
``insbuf`` runs last, so its buffers carry the highest generated instance
names, one after the other, and every difference seen lay in that
trailing block (62 buffers in release 1.0's netlist, names _148289_ to
_148350_). scripts/canonical_netlist.py takes the block, from the
highest generated name down to the first instance that is not a buffer
driving a named wire or port, sorts its connections by output net, input
net and cell, and hands them to the block's names in ascending order.
The stock flow then writes the synthesis database again from the
canonical netlist, make checks the order (``--check``) and keeps Yosys's
own netlist beside it as 1_2_yosys.raw.v. The netlists 820e5f41,
87d430a0 and 58c31bef, and three raw netlists of later probes
(019ccfdc, de9bb31a, 1154213a), all became one file (b84a4717). The
buffers are the same cells with the same connections, so the design is
unchanged, and so are the flow's files (flow/), the RTL and the
synthesis settings. ``make canonical-netlist-fails``, which CI runs,
shows that the check rejects Yosys's own netlist.

The first version of the script (commit d7f0fb2) renamed every buffer
with a generated name that drives a named wire or port, 1,518 of them,
most of them ABC's. On that netlist, run V2's placement ended at -5.195
ns of setup at slow, with 3,562 buffers inserted by the repair, against
+0.308 ns and 98 buffers on the netlists of F7 and V1. The floorplan
stage removes synthesis buffers, and the order in which they are taken
presumably decides which nets survive; V2 was stopped after scan
stitching.
Commit c0f2e4e limits the renaming to the trailing block, in which the
differences between Yosys's runs had left placement unchanged (V1
against F7).

3 Runs V1 and V3: layouts and views
===================================

V1 and V3 are ``make eco-gds-1.2`` and ``make views-1.2``, then ``make
gds``, ``make eco-gds``, ``make views`` and ``make views-eco``, all with
NUM_CORES=8, each on a clean clone: V1 of 3c47fa5 (pinned synthesis),
brought to later commits only for release 1.2's ECO stage (section 4),
and V3 of c0f2e4e (canonical netlist). V1's first start stopped at once:
``make eco-gds-1.2`` on an empty build folder reached the netlist
comparison before release 1.0's synthesis, which that target did not
name. Commit 3c47fa5 adds the prerequisite; ``make signoff`` builds
release 1.0 first and was not affected.

V1's stages took, on eight threads: synthesis 77 s, placement 200 s
(P19), scan stitching 35 s, clock tree 131 s (C14), routing 1,449 s
(R12), release 1.1's ECO 329 s (E12) and release 1.2's ECO 718 s (E13,
without the hold closure). Placement and the clock tree gave F7's
figures (P18, C13) to the last digit; the route differed (setup +1.251
ns against +1.243 ns, 25 cells changed by the repair after routing
against 27). V3's stages took: synthesis 68 s and 7 s for the
database written again from the canonical netlist, placement 199 s
(P21), scan stitching 32 s, clock tree 135 s (C15), routing 1,095 s
(R13), release 1.1's ECO 290 s (E17) and release 1.2's ECO 726 s (E18).
P21 and C15 give P18's and C13's figures again to the last digit. R13
ended with setup +1.265 ns at slow, hold +0.033 ns at fast, 55,066 cells
without fill, 21 cells changed by the repair after routing, 3 antenna
rounds and no router marker.

Repeatability of the ECO was tested by running E13's stage a second time
in another folder, on copies of V1's release 1.0 and 1.1 builds: the
release 1.2 database, netlist and cell report were byte-identical to
E13's (database sha256 7ea19cb5...).

The sign-off command's ``rebuilt`` check, run alone on V1's views
(``signoff run signoff/monza_ddp.toml --only rebuilt`` and the same for
monza_ddp_eco.toml), failed for the committed release 1.0 and 1.1 timing
models: 113 and 146 entries of release 1.0's fast and slow models, and
110 and 135 of release 1.1's, lay outside its tolerance of 1% or 0.5
ps. The largest differences were on the ring inputs' constraints, for
example ``ring_in_valid``'s setup at slow, 0.245 against 0.224 ns. The
LEF files were equal. Release 1.0's models had been written from F3's
layout and release 1.1's from E3's, both on the netlist 58c31bef. A
rebuilt release 1.0 or 1.1 layout is therefore only as close to the
first one as the router's order allows, and the views of all three
releases have to come from the build that ``make signoff`` repeats. They
were written from V1 first (1734449, cc17ae2) and, once V1's netlist
turned out not to repeat, from V3 (59ff45e). The LEF files of
all three releases are unchanged.

4 Hold closure in release 1.2's ECO
===================================

The release's target is a worst hold of at least +0.030 ns at fast.
With the F3 to F7 layouts, release 1.1 had +0.030065 ns and release 1.2
+0.030054 ns. V1's release 1.1 layout started at +0.029619 ns on the
flow's extraction, on the scan data input of
``u_corrector.cordic[5].iteration_pair.out_x[6]``, and E13 left it at
+0.029472 ns, which the flow's extraction and the sign-off command
(``--only slack``) read alike, 0.5 ps under the target. The release 1.0
flow's repair after routing aims at +0.030 ns on its own extraction, and
this route ended a little under it.

eco/saturation_count.tcl now closes hold on its own extracted layout
after the detailed route (commits 807a03b, 971e259 and b39df1f): every
endpoint whose hold slack at fast is under 0.032 ns gets a delay cell
(``sg13g2_dlygate4sd3_1``) in front of it, placed next to it with every
other cell LOCKED, the changed nets are routed again, and the stage
stops if any endpoint stays under 0.030 ns, after the closure or on the
final layout. Two trials stopped before the closure was complete: the
first looked the endpoints up by name, and the bracketed names matched
1,296 pins (E14); the second inserted the cells with the extracted
parasitics loaded, and the resizer stopped with EST-0104 (E15). E16 on
V1's release 1.1 database then ran in 912 s and put two delay cells in:

=================================================  =================  ================
Endpoint (scan data input)                         Before, extracted  Cell
=================================================  =================  ================
``u_corrector.cordic[5].iteration_pair.out_x[6]``  +0.029589 ns       eco12_hold015917
``u_corrector.beam_index[4]``                      +0.031502 ns       eco12_hold115918
=================================================  =================  ================

The sign-off command, run on E16 with ``--only
slack,frozen,goals,rebuilt,clocks,electrical`` and the views written from
E16, read setup +1.251133 ns and hold +0.038858 ns, frozen 7 of 7,
cells added 478 (at most 600), removed 293 (at most 397), nets rerouted
1,192 (at most 1,500). Its goals check stopped on the figures that such
a partial run does not measure (``bench_burst_cycles``,
``bench_latency_cycles``, ``die_area_um2``). The frozen table that the
cell report gave equalled the committed one. On V3's release 1.1 layout, whose worst hold at fast
the flow read as +0.033 ns, E18's closure found no endpoint under 0.032
ns and added no cell; E18 added 494 cells (the flow's count, diodes
included), removed 293 and routed 800 nets again, and the frozen table
from its cell report equals the committed one.

5 Flow and ECO stages in F10
============================

F10's flow stages took, on eight threads with the other parts beside
them: synthesis 67 s, and 7 s for the database written again from the
canonical netlist, placement 219 s (P22), scan stitching
39 s, clock tree 171 s (C16) and routing 1,270 s (R14);
release 1.1's ECO 358 s (E19) and release 1.2's 931 s (E20). make
exited with 0 after 4,558 s. The synthesis netlist and
database, and the final databases of all three releases, are
byte-identical to V3's (sha256 of 6_final.odb: release 1.0 faecfe31...,
release 1.1 7c81c1ef..., release 1.2 b10396a0...). The stage
reports therefore equal V3's: R14 setup +1.265 ns at slow and hold +0.033
ns at fast, and E20's hold closure found no endpoint under 0.032 ns.

6 Release 1.1 against release 1.2
=================================

The table gives release 1.1's figures from F10's SO24 and release 1.2's
from SO25, on the layouts that F10 built (E19 and E20), with the ECO's
own figures from E20's stage report.

==================================  ========================  ========================
Item                                1.1 (E19, SO24)           1.2 (E20, SO25)
==================================  ========================  ========================
Placed cells, without fill          55,069                    55,270
Logic cells, without buffers        41,902                    41,981
Standard-cell area                  838,975 um2               843,281 um2
Setup, slow                         +1.264896 ns              +1.264896 ns
Hold, worst of modes and corners    +0.033100 ns              +0.033113 ns
clk port register skew, slow        0.43177 ns                0.43215 ns
Power on the workload, typical      40.153 mW                 40.312 mW
Idle to busy standard-cell power    6.86%                     7.20%
Scan chain lengths                  1,337 to 1,338            1,348 to 1,349
Wire length                         2,339,223 um              2,384,454 um
Vias                                339,479                   343,079
cells_added, cells_removed          3, 0 (on release 1.0)     476, 293
nets_rerouted                       6 (on release 1.0)        1,193
==================================  ========================  ========================

Setup and hold are where release 1.1 left them: the ECO's paths lie
inside the block's margin. Release 1.0's sign-off run read the same
setup and +0.033108 ns of hold. Power rose by 0.16 mW and the idle ratio
from 6.86% to 7.20% (3.009 mW idle, 41.789 mW busy), since the new ring
flops and their synchronizers run on the free ``ring_clk``. The chains
grew by the 42 new flops and were balanced to within one flop.

E20's cell report accounts for every cell. Added (494 in the report, 476
by the sign-off command, which leaves antenna diodes aside): the 42 new
flops as ``sg13g2_sdfrbpq_1``, the copied logic cells, 42 fanout buffers
(``sg13g2_buf_4``), the buffers that split a source net at the fanout
limit, and antenna diodes. Removed (293): the gates of the old cones of
the 25 changed sinks that nothing loaded any more. The hold closure added
no delay cell. The frozen table's exceptions are exactly the 293 removed
gates and the 42 new flops as added clock sinks.

7 Sign-off runs
===============

Each configuration ran with ``--release``, so ``record`` compared the
figures with runs/signoff.csv (F5's rows for releases 1.0 and 1.1, F7's
for release 1.2) and passed 21 of 21 in each, and ``rebuilt`` passed 3
of 3 in each, on the views committed from V3.

Release 1.2's run (SO25) passed, among its 32 checks:

* frozen 7 of 7 against F10's release 1.1 database: ports, pins, pin
  order, outline, placement (293 changes, all excepted) and clock tree
  (42 changes, all excepted);
* goals 7 of 7: cells_added 476 (at most 600), cells_removed 293 (at
  most 397), nets_rerouted 1,193 (at most 1,500), with the locked goals
  ``bench_burst_cycles`` 8,296 and ``bench_latency_cycles`` 102;
* equiv against the patched synthesis netlist and rtl against the patched
  RTL, both with scan held off;
* crossings 10 of 10, with the new Gray count from its own file;
* slack 39 of 39 in ``func`` and ``shift`` at slow, typical and fast,
  setup +1.264896 ns and hold +0.033113 ns the worst;
* electrical 19 of 19, clocks 16 of 16 (skew 0.807 ns, port skew 0.432
  ns);
* gatesim 24 of 24, bench 16 of 16, coverage 99.79% of lines (476 of 477)
  and 99.015% of branches (201 of 203), mutants 30 of 30 and 19 of 20 in
  control;
* faults 11 of 11: the eight of the frozen RTL on the patched copy and the
  three of release 1.2;
* routing, antenna, placement, grid, macros, power 40.312 mW, IR drop
  0.065%, DRC of the main deck with 0 markers (590 rules), LVS with
  207,438 instances, 55,487 nets and 170 ports compared and no fault.

Releases 1.0 (SO23) and 1.1 (SO24) passed with the figures of the table
in section 6 and setup +1.264897 ns, hold +0.033108 ns and power 40.152
mW for release 1.0.

8 Project checks
================

Every project check of the three releases passed. Release 1.2's last
lines:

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
   PASS  hold_func_driven from inputs >= 0        worst 0.066 ns
   PASS  hold_func_ideal from inputs >= 0         worst 0.058 ns
   PASS  hold_shift_driven from inputs >= 0       worst 0.061 ns
   PASS  hold_shift_ideal from inputs >= 0        worst 0.056 ns
   PORTS CHECK PASS
   FROZEN TABLE PASS
   VIEWS CHECK PASS

The clock tree check gave a register skew of 0.728 ns on clk and 0.105
ns on ``ring_clk`` at slow, against 0.971 ns, and insertion of at most
4.198 ns, against 4.855 ns. The views check timed both modes at slow and
fast within 25 ps of SO25, with the reference registers within 6.6 ps
of the sign-off command's mean arrival. Releases 1.0 and 1.1 gave idle
power 6.86% each, and release 1.1's port check hold from every input of
at least +0.067 ns without a driver.

9 What was not checked, and what is open
========================================

* The source of Yosys's changing order was not found, and the canonical
  order covers only the trailing block of pass-through buffers, where
  every difference seen lay. A difference elsewhere in a later netlist
  would not be put in order; it would show as a layout that ``rebuilt``
  rejects.
* The first builds of releases 1.0 and 1.1 (F3 and E3) cannot be rebuilt
  byte for byte, and their views were written again (section 3).
* The kit's extra DRC rules did not run on a release 1.2 GDS of the
  repeatable build: the runs on trial E9's GDS (during F7) and on V1's
  were stopped before they ended, and the layouts they read are not the
  release's. The main deck ran in every sign-off run.
* The equivalence and RTL checks compare with scan held off, as in
  releases 1.0 and 1.1. The new flops' scan connections are covered by the
  scan shift simulation with the ECO's chain file.
* Density is not checked, and the block has no metal fill.
* The patched synthesis gives one FFT delay line's flops other names than
  release 1.0's; eco/cone_patch.py pairs them by their input functions,
  and the equivalence check proves the result (runs/signoff_f7.rst,
  section 8).
* The ECO copies each domain's reset bypass multiplexer with the new
  cones, and joins new flops to clock leaves 110 to 230 um from their
  logic, as in F7.
* The bench reaches neither the count's wrap at 256 nor a core reset in the
  three cycles between a burst's last beam and its count step, and at the
  default data width +32,767 cannot leave unclipped, so only -32,768 is
  covered as an unclipped full-scale part (doc/verification.rst).
* Hold at fast is +0.033 ns in all three releases, above the release's
  +0.030 ns target; the release 1.0 flow's repair aims at +0.030 ns, and
  V1's route ended under it, which the ECO's hold closure now catches for
  release 1.2. The clk port register skew is 0.432 ns of the 0.5 ns
  budget, and ``beam_q[13]``'s driver lies 49.4 um from its pin.

10 Picture
==========

runs/monza_ddp_1_2_cells.png (``make picture-1.2``) was drawn on V3's
release 1.2 layout (E18). It shows the window in which 466 of the 494
added cells stand, in the south east of the die near the ring ports (x
1,824 to 2,238 um, y 95 to 483 um), with the added cells highlighted in
green and the nets left out. The other 28 lie farther away. F10's release 1.2
database is byte-identical to E18's.
