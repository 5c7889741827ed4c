===========================================================
Run F4: release 1.0, make signoff from a clean checkout
===========================================================

1 What was run
==============

F4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 93165e0, the release commit of release 1.0, with an empty build
folder and an empty HOME. make rebuilt the block from synthesis to GDS,
wrote the hand-off views, ran the sign-off command in ``func`` and
``shift`` at slow, typical and fast beside the project's own checks, and
then the views check. The record was committed in 10aeefd, and the
sign-off command's release run (``signoff run signoff/monza_ddp.toml
--release``, SO7) ran in the same clone brought to that commit, on the
same layout. Nothing that the flow reads changed between the two commits,
so nothing was rebuilt.

The flow stages of F4 repeat run F3 (capture_p12.rst) exactly. F4's final
database is byte-identical to F3's (sha256 350db7a5...), and the two GDS
files differ only in the time stamps of their library and structure
records (212 of 6,263,023 records). Before F4, the sign-off command had run
on F3's layout in the working build (SO5) and passed with the same figures,
and ``make signoff-extra-rules`` ran the kit's extra DRC rules on F3's GDS
(section 5).

2 Flow
======

Setup is at the slow corner with the sign-off RC scaling, hold at the fast
corner unless marked. Figures are from F4's stage reports.

==============================  ============  ============  ============
Figure                          Placement     Clock tree    Routing
==============================  ============  ============  ============
Setup WNS, before repair (ns)   +0.308        -0.244        +1.247
Setup WNS (ns)                  +0.308        +0.198        +1.243
Setup TNS (ns)                  0.000         0.000         0.000
Hold WNS, fast (ns)             -0.088        +0.050        +0.030
Hold WNS, slow (ns)             -             +0.119        +0.227
Standard cells                  52,117        54,943        55,093
Standard-cell area (um2)        763,882       838,070       839,062
==============================  ============  ============  ============

Placement moved the 256 capture registers to their SRAM pins after global
placement. The four scan chains hold 1,337 to 1,338 flops, with two lockup
latches in chain 3, and the stitch stage wrote the scan chain file. The
clock tree has 1,442 buffers, and the leaf lift added 28 on clk, four of
them on leaf nets that also drive tree buffers. The estimated register
arrivals spread 3.771 to 4.519 ns on clk. After the tree the SRAM read
paths keep 2.029 ns at slow (F2: 1.940 ns), and repair added 169 cells.
The first detailed route went from 8,952 markers to none in five passes,
and antenna repair took five rounds. The repair on the extracted routes
changed 27 cells and rerouted 46 nets. Routing left no marker and no
antenna violation, and fill took 152,742 cells. The routing stage took
2,993 s on eight threads (F3: 2,602 s, with other jobs beside it).

3 Sign-off figures
==================

The table gives F4's main figures against F2's, the layout of release
candidate one, with the reason for each figure that moved.

==================================  ===============  ===============  ==================================
Item                                F2               F4               Note
==================================  ===============  ===============  ==================================
Setup, slow                         +1.2995 ns       +1.2430 ns
Hold, worst of modes and corners    +0.0308 ns       +0.0299 ns
clk port register skew, slow        0.388 ns         0.431 ns         (a)
Clock slew, typical                 59.3 ps          91.7 ps          (b)
Worst SRAM output load, slow        60.51 fF         10.44 fF         (c)
Worst slew, slow                    0.408 ns         0.370 ns
IR drop, VSS and VDD                0.059%, 0.075%   0.058%, 0.065%
Power on the workload, typical      39.73 mW         40.15 mW
Die area                            3,567,386 um2    3,567,386 um2    locked goal
Bench                               8,296, 102       8,296, 102       burst and latency cycles
==================================  ===============  ===============  ==================================

(a) The port budgets count from the mean clk arrival, which rose from
3.478 to 3.745 ns at slow, while the earliest port register
(``u_buffer.beam_meta_first``) moved from 3.090 to 3.313 ns. The tree
builder's latency balancing inserted 79 delay buffers on clk (F2: 65), and
the whole tree came out later, since the capture registers' branch, now
at the SRAM pins, is its latest. (b) The
slowest clock edge is now at ``u_buffer.read_address[6]``, on a leaf that
the lift split. (c) The capture registers stand beside the pins.

The sign-off command (SO6) ran on eight jobs beside the project's own checks,
after the views, and printed::

  SIGNOFF PASS monza_ddp: 31 passed; not applicable: frozen, levels, record

``record`` wrote its 19 figures to runs/signoff.csv, which was committed in
10aeefd. frozen and levels have nothing to judge in this configuration.
The views check ran after the sign-off command, and make signoff exited
with 0 after 5,659 s, of which the flow took about 62 minutes.

===========  ======  ============================================================
Check        Result  Figure or note
===========  ======  ============================================================
lock         pass    locked limits unchanged, die-area goal included
rebuilt      pass    views/ LEF and both Liberty files equal to the rebuilt ones
design       pass    14 of 14
bench        pass    16 of 16, burst 8,296 cycles, latency 102 cycles
coverage     pass    99.8% of lines, 99.0% of branches
mutants      pass    30 of 30; control 19 of 20, the known survivor 94
gatesim      pass    24 of 24, synthesized and final netlists
size         pass    41,902 cells without buffers and ties (at most 96,000)
equiv        pass    6 of 6, scan held off
rtl          pass    6 of 6, scan held off
structure    pass    two lockup latches, listed
crossings    pass    9 of 9
placement    pass    legal
macros       pass    7 of 7
grid         pass    7 of 7
routing      pass    0 opens of 55,058 signal nets, 0 shorts, 0 rule violations
antenna      pass    0 nets
power        pass    40.15 mW on the workload at typical
ir           pass    0.058% VSS, 0.065% VDD
drc          pass    590 rules of the kit's main deck, 0 markers
lvs          pass    207,843 instances, 55,307 nets, 170 ports; 0 opens, 0 shorts
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        pass    39 of 39 (section 3)
clocks       pass    16 of 16 (section 3)
electrical   pass    19 of 19 (section 3)
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    burst 8,296 (at most 8,320), latency 102 (at most 113),
                     die area 3,567,386 um2 (locked goal)
faults       pass    8 of 8 review faults caught by their bench runs
===========  ======  ============================================================

The drc check notes that the kit's extra rules were not run
(``decks.extra_rules = false``, section 5) and that density was not
checked. Both drc and lvs take the SRAM macros as the kit's black boxes.

The project's own checks in the same make signoff:

==========================  ======  ============================================
Check                       Result  Figure
==========================  ======  ============================================
Floorplan and scan targets  pass    die and core on the frozen outline, 53.00%,
                                    aspect 1.4998, 168 of 168 pins on their edges
Four-state simulation       pass    no control output unknown after reset
Scan shift, final netlist   pass    four chains traced, shifted, and equal to
                                    the scan chain file
Idle power                  pass    6.85% (2.851 mW idle, 41.613 mW busy)
Clock tree, slow            pass    skew 0.736 ns clk, 0.103 ns ring_clk;
                                    insertion at most 4.198 ns
Views                       pass    LEF, Liberty slow and fast, netlists, SPEF,
                                    hand-off SDC, scan chain file, GDS
Views check                 pass    bare timing of both modes at slow and fast
                                    within 1.2 ps of the sign-off command
==========================  ======  ============================================

The figures of the sign-off command on F4 equal those of SO5, its run on
F3's layout in the working build, in all 102 figures of its report but
the RTL simulation time.

4 Release run SO7
=================

After the record was committed (10aeefd), the clone was brought to that
commit, which changes only run records and documents, and the sign-off
command's release run ran on the same build with eight jobs and its own
output folder (``signoff run signoff/monza_ddp.toml --release --out
build/signoff-release``, 1,379 s). It printed::

  SIGNOFF PASS monza_ddp: 32 passed; not applicable: frozen, levels

Its record check held the figures to runs/signoff.csv and passed 21 of 21
items, and its 102 figures equal SO6's but the RTL simulation time. Its drc check notes
that the extra rules were not run, as the release bars leave them out
above 10,000 cells.

5 Extra DRC rules
=================

The kit's extra DRC rules, which the design's configuration leaves out,
ran on F3's GDS with ``make signoff-extra-rules`` in the working build
(eight jobs, beside F4's flow). F3's GDS has the same records as F4's but
for time stamps. The run printed::

  PASS  drc          3 of 3 items passed, 5383 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 KLayout rules, the main deck with the six extra parts, and
found no marker (F2: 4,568 s with fewer jobs beside it).

6 Open points
=============

* Hold at the fast corner keeps +0.0299 ns. The repair after routing aims
  at 0.03 ns, and the clock tree stage at 0.05 ns.
* The clk register skew is 0.736 ns against 0.971 ns, up from 0.652 ns in
  F2, and the clk port register skew 0.431 ns against 0.5 ns, up from
  0.388 ns. Both rose with the capture registers' later clock (section 3).
* The kit's density rules are not part of the configuration, and the
  layout has no metal fill.
* The cell count is 41,902 without buffers and ties, against the planning
  estimate of about 32,000 (ceiling 64,000).
* The equivalence and RTL checks compare with scan held off. Scan is
  covered by the scan shift simulation.
* The sign-off command starts only for the root user on this machine.
