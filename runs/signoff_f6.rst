=====================================================================
Run F6: make signoff of releases 1.0 and 1.1, every check passing
=====================================================================

1 What was run
==============

F6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 84f97fd, with an empty build folder and an empty HOME, on a
machine that ran nothing else while it ran. make rebuilt release 1.0 from synthesis to GDS, then ran its two
parts side by side as in F5 (runs/signoff_f5.rst, section 1): release
1.0's views, sign-off command (SO13) and own checks, and release 1.1's ECO
(E5), GDS, views, sign-off command (SO14), own checks with the port pin
check, and views check. **make exited with 0 after 5,989 s**, every
project check and both sign-off commands passing.

Commit 84f97fd is release 1.1's commit 4e785c9 with run records and
documents added and one change to a check: the idle power check's guard
against a hung tool (``IDLE_POWER_TIMEOUT``) was raised from 900 s to
1,800 s, since in F5 it stopped at 900 s on the loaded machine. Its limit
(15%) and what it measures are unchanged, and so are every design file,
flow script, constraint, configuration and committed view. In F6 the check
took 470 s for release 1.0 and 484 s for release 1.1.

The record that ``--record`` renewed was committed as 7f15894, the clone
was brought to that commit, which changes only runs/signoff.csv, and the
sign-off command's release runs of both configurations ran on the same
layouts, side by side with their own output folders (SO15 for release 1.1
on eight jobs, SO16 for release 1.0 on six; section 5). The kit's extra
DRC rules then ran on both GDS files (section 6).

2 Flow and ECO
==============

The flow stages took, on eight threads: synthesis 101 s, floorplan to
power grid 31 s, placement 364 s (P17), scan stitching 70 s, clock tree
232 s (C12) and routing 2,602 s (R10). Their stage reports equal F5's
(P16, C11, R9) in every figure but the run time: setup +1.243 ns at slow,
hold +0.030 ns at fast, 55,093 cells without fill, 839,062.0 um2, 27 cells
changed by the repair after routing, 5 antenna rounds, 0 router markers.

**Release 1.0's final database is not byte-identical to F5's this time.**
F3, F4 and F5 wrote the same database (sha256 350db7a5...); F6's is
5acc9681.... The cause lies in synthesis. Yosys numbered eight
interchangeable buffers in another order: four drive ``scan_out[0]`` to
``scan_out[3]`` from the tie cell, and four copy the sign bits
``x_negative`` to ``y_negative`` in two CORDIC stages of the corrector.
The two netlists differ only in which instance name carries which of these
eight nets. None of the eight is in the final netlist, since the floorplan
stage's ``remove_buffers`` takes synthesis buffers out, and from there the
layouts agree:

* F6's final netlist has the same instances, nets and connections as
  F5's. Only the order of five wire declarations differs: the SRAM tie
  nets ``net19``, ``net20``, ``net22``, ``net23`` and ``net24``.
* The DEF components are the same, names and places alike, and so are the
  net names.
* The router took the nets in a slightly different order. The wire is
  1.8 um longer (2,339,608 um), with 3 fewer vias, and the timing figures
  moved by at most 0.2 ps (section 3).

Three more synthesis runs of the same commit were made in a scratch clone
on this machine (``make build/monza_ddp/1_synth.odb NUM_CORES=8``). Two of
them ran alone, and each gave yet another order of the same eight buffers
(sha256 e5690e80... and af6f0c78...). The third ran beside another make in
the same folder, so it is not counted. Synthesis is therefore not
repeatable byte for byte, and the routing follows it; the cells,
connections and placement came out the same in F5 and F6. Such
differences have been reported to the Yosys project before (for example
"Yosys output is not always deterministic" in its public issue list). The
flow is frozen with release 1.0, so this was not changed (section 6).

E5, the ECO stage in F6, took 513 s on eight threads (F5: 848 s with more
beside it). Its report equals E4's but for one figure, ``smp_first``'s
hold before the ECO (+0.115 ns, E4 +0.114 ns)::

  Port               Buffer         Before, um  After, um  Setup bef  Setup aft   Hold bef   Hold aft
  ring_in_addr[2]    sg13g2_buf_4        290.2       25.4     16.234     16.104      0.191      0.233
  smp_first          sg13g2_buf_8       1225.7       39.7      1.334      1.407      0.115      0.089
  smp_valid          sg13g2_buf_8        792.8       28.5      1.746      1.719      0.043      0.072
  Run time                                    513 s
  Setup WNS, slow                           1.243 ns
  Hold WNS, fast                            0.030 ns
  Standard cells, without fill              55096
  Cells added, without fill                     3
  Fill cells removed                            7
  Fill cells added                              5
  Nets routed again                             6
  Antenna repair rounds                         0
  Router DRC markers                            0
  Antenna violations                            0

The detailed router's own lines: ``Number of violations = 6`` after its
first pass, ``Number of violations = 0`` after the second, and ``Total
wire length = 2339617 um``. The buffers stand where they stood in E3 and
E4, and the ECO's DEF components equal E4's, names and places. Its
database is again not byte-identical to E4's, for the reason above.

3 Sign-off figures
==================

Both sign-off commands printed SIGNOFF PASS::

  SIGNOFF PASS monza_ddp: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS monza_ddp_eco: 32 passed; not applicable: levels, record

``record`` wrote each configuration's 19 figures to runs/signoff.csv. Six
rows changed, committed as 7f15894: hold, setup and power of both
releases, each in its sixth significant digit. The table gives them with
F5's. Of the 102 figures of release 1.0 and the 107 of release 1.1, 38
each differ from F5's. They are the routing-dependent ones (timing, clock
arrival, power, wire length and capacitance, vias) and the RTL simulation
time. Each time moved by at most 0.2 ps (release 1.0's hold at slow,
+0.226119 against +0.225916 ns), and each other figure by at most 0.02%
(Metal4 wire length).

==================================  ===============  ===============  ===============  ===============
Item                                1.0, F5 (SO10)   1.0, F6 (SO13)   1.1, F5 (SO11)   1.1, F6 (SO14)
==================================  ===============  ===============  ===============  ===============
Setup, slow                         +1.243022 ns     +1.243026 ns     +1.243021 ns     +1.243026 ns
Hold, worst of modes and corners    +0.029949 ns     +0.029951 ns     +0.030065 ns     +0.030067 ns
clk port register skew, slow        0.43134 ns       0.43139 ns       0.43135 ns       0.43140 ns
Power on the workload, typical      40.1468 mW       40.1472 mW       40.1471 mW       40.1475 mW
Wire length                         2,339,606 um     2,339,608 um     2,339,616 um     2,339,618 um
Vias                                339,528          339,525          339,539          339,536
Placed cells, without fill          55,093           55,093           55,096           55,096
cells_added, nets_rerouted          -                -                3, 6             3, 6
==================================  ===============  ===============  ===============  ===============

Release 1.1's worst setup equals release 1.0's at the command's six
decimals (+1.243026 ns), and its hold is 0.1 ps better (+0.030067 against
+0.029951 ns), so the ECO again spent none of the block's margin. Every
other check of SO14 gave the figures of F5's SO11 (runs/signoff_f5.rst,
section 4): frozen 7 of 7 with 0 changes each, goals with cells_added 3
(at most 9) and nets_rerouted 6 (at most 6), rebuilt 3 of 3, routing with
0 opens and 0 shorts, LVS with 207,844 instances and 55,310 nets, the
kit's main DRC deck with 0 markers, IR drop 0.065%, faults 8 of 8. SO13
passed the same checks as F5's SO10.

The ``rebuilt`` check compares the committed views with those that F6
built. The LEF files are equal byte for byte. The Liberty files are not,
since the routing moved, but each figure agrees within the check's 1%:

=====================================  =======  =========  =============
Committed view                         Figures  Differing  Largest
=====================================  =======  =========  =============
views/release-1.0/monza_ddp_slow.lib   5,465    85         0.00010 ns
views/release-1.0/monza_ddp_fast.lib   5,465    60         0.00002 ns
views/monza_ddp_slow.lib               5,465    80         0.00004 ns
views/monza_ddp_fast.lib               5,465    45         0.00002 ns
=====================================  =======  =========  =============

The project's own checks in the same make signoff all passed:

==========================  ================================  ============================================
Check                       Release 1.0                       Release 1.1
==========================  ================================  ============================================
Floorplan and scan targets  pass                              pass
Four-state simulation       pass                              (same RTL, run once)
Scan shift, final netlist   pass, chain file equal            pass, chain file equal
Idle power                  pass, 6.85%, 470 s                pass, 6.85% (2.851 mW idle, 41.614 mW
                                                              busy), 484 s
Clock tree, slow            pass                              pass, skew 0.736 ns clk, 0.103 ns
                                                              ring_clk, insertion at most 4.198 ns
Port pins                   -                                 pass (section 4)
Views                       pass                              pass
Views check                 pass                              pass, within 1.6 ps of SO14
==========================  ================================  ============================================

4 Port pins
===========

``make check-ports`` on F6's release 1.1 layout and views printed the
same lines as in F5::

  PASS  input pin capacitance <= 20 fF           77 inputs, worst smp_first 13.0 fF
  PASS  first cell <= 50 um from pin             77 inputs and 89 outputs, worst beam_q[13] 49.4 um
  PASS  hold_func_driven from inputs >= 0        worst 0.072 ns
  PASS  hold_func_ideal from inputs >= 0         worst 0.064 ns
  PASS  hold_shift_driven from inputs >= 0       worst 0.072 ns
  PASS  hold_shift_ideal from inputs >= 0        worst 0.064 ns
  NOTE  worst setup from an input port at slow, func: 1.407 ns
  PORTS CHECK PASS

Its table (build/ports/monza_ddp_eco/ports.csv) differs from F5's only in
the setup column of some ``smp_i`` inputs, by 1 ps (for example
``smp_i[0]`` +4.167 against +4.168 ns). The before-and-after table per
port in runs/signoff_f5.rst, section 5, holds for F6 as well.

5 Release runs
==============

SO15 and SO16 are the sign-off command's release runs in the F6 clone at
7f15894, on the layouts that F6 built:

* SO15: ``signoff run signoff/monza_ddp_eco.toml --release --out
  build/signoff-release-eco -j 8`` (release 1.1).
* SO16: ``signoff run signoff/monza_ddp.toml --release --out
  build/signoff-release -j 6`` (release 1.0).

Both printed SIGNOFF PASS, their record check holding the figures to the
record that F6 renewed::

  SO15  PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS monza_ddp_eco: 33 passed; not applicable: levels
  SO16  PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS monza_ddp: 32 passed; not applicable: frozen, levels

SO15 took 1,578 s and SO16 1,717 s. The figures of each equal those of its
configuration's run in F6's make signoff (SO14 and SO13) in all but the
RTL simulation time. Each drc check notes that the kit's extra rules were
not run, as the release bars leave them out above 10,000 cells, and that
density was not checked.

6 Extra DRC rules
=================

After the release runs, the kit's extra DRC rules, which both
configurations leave out, ran on both of F6's GDS files side by side in
the same clone, each the drc check alone in a folder of its own::

  signoff run signoff/monza_ddp_extra_rules.toml -D layout=build/monza_ddp_eco \
      --only drc --out build/signoff-extra-rules-eco -j 8
  signoff run signoff/monza_ddp_extra_rules.toml \
      --only drc --out build/signoff-extra-rules -j 6

Both printed::

  PASS  drc          3 of 3 items passed, 4825 s   (release 1.1; 4854 s for release 1.0)
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

Each ran 862 KLayout rules, the main deck with the six extra parts, and
their result databases hold 0 markers. Density remains unchecked.

7 Open points
=============

* Synthesis is not repeatable byte for byte (section 2). The layout that
  follows has the same cells, connections and placement, and its timing
  moves by at most 0.2 ps, but a rebuilt database can't be compared
  with an earlier one by its hash. Release 1.0's flow is frozen, so the
  cause in Yosys was not chased further.
* Hold at the fast corner keeps +0.030 ns in both releases.
* The clk register skew (0.736 ns of 0.971 ns) and the clk port register
  skew (0.431 ns of 0.5 ns) are release 1.0's, unchanged by the ECO.
* ``beam_q[13]``'s driver lies 49.4 um from its pin, the nearest of all
  ports to the 50 um target. The ECO did not touch outputs.
* The kit's density rules are not part of either configuration, and the
  layout has no metal fill. The extra DRC rules found no marker on
  either of F6's GDS files (section 6).
* The cell count is 41,902 without buffers and ties, against the planning
  estimate of about 32,000 (ceiling 64,000).
* The equivalence and RTL checks compare with scan held off. Scan is
  covered by the scan shift simulation.
* The sign-off command starts only for the root user on this machine.
