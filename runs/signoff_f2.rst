===============================================
Run F2: make signoff from a clean checkout
===============================================

1 What was run
==============

F2 is ``make gds NUM_CORES=8`` on a fresh clone of commit 4e81b58, with
build/ linked to an empty cache folder, followed by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone once it was brought to
commit 49fcd47. That commit only empties signoff/pending, from the figures
of a sign-off run on the same layout without the decks (``--only`` every
check but drc, lvs and record, six jobs), whose every failure was a pending
row under which nothing failed any more. Nothing that the flow reads changed
between the two commits, so make rebuilt nothing.

The flow stages are P11 (placement), T3 (stitching), C6 (clock tree) and R6
(routing with the repair after routing) in the run table. P11 and C6
repeat the trial P10 and C5 (placement_p6.rst) figure for figure.

Beside the whole run, ``make signoff-extra-rules NUM_CORES=4`` ran the kit's
extra DRC rules, which the design's configuration leaves out, on the same
GDS (section 5).

2 Flow
======

Setup is at the slow corner with the sign-off RC scaling, hold at the fast
corner unless marked. Figures are from the stage reports.

==============================  ============  ============  ============
Figure                          Placement     Clock tree    Routing
==============================  ============  ============  ============
Setup WNS, before repair (ns)   +0.308        -0.241        +1.324
Setup WNS (ns)                  +0.308        +0.201        +1.317
Setup TNS (ns)                  0.000         0.000         0.000
Hold WNS, fast (ns)             -0.089        +0.051        +0.031
Hold WNS, slow (ns)             -             +0.143        +0.142
Standard cells                  52,136        54,912        55,052
Standard-cell area (um2)        764,158       837,072       838,068
==============================  ============  ============  ============

The synthesized netlist holds 41,918 cells without buffers and ties
(36,547 logic, 5,351 flops, 20 clock gates), as in F1. The four scan chains
hold 1,337 to 1,338 flops, with two lockup latches in chain 3. The clock
tree has 1,452 buffers, and the leaf lift added none: the estimated register
arrivals spread 3.561 to 4.173 ns on clk and 1.039 to 1.143 ns on ring_clk.
After the tree the SRAM read paths keep 1.940 ns and the SRAM input paths
3.311 ns at slow, and repair added 150 cells.

The first detailed route went from 9,549 markers to none in seven passes.
Antenna repair took three rounds. The repair on the extracted routes found
no setup violation (margin 0.05 ns); it added 9 buffers for slew, fanout
and load and 20 hold buffers (29 cells), rerouted 53 nets (one of them
detoured) and ended without a marker or an antenna violation. Fill took
152,754 cells of one to eight sites (F1: 409,978 of one and two). The
routing stage took 2,326 s on eight threads (F1: 3,253 s).

3 Sign-off figures
==================

From the run without the decks on the same layout (build/signoff-pre); the
whole run's own table is section 4.

==========================================  ==========================================
Item                                        Figure
==========================================  ==========================================
Setup, func, slow                           +1.2995 ns, smp_first to u_writer.position[12]
Hold, worst of both modes and corners       +0.0308 ns (shift, fast)
Hold, func, fast                            +0.0313 ns
Recovery and removal, func                  +3.811 ns and +0.311 ns worst
clk port register skew, slow                0.388 ns (at most 0.5), 0 of 135 over
ring_clk port register skew, slow           0.069 ns (at most 1.2)
Clock slew, typical                         59.3 ps (at most 150)
Worst SRAM output load, slow                60.51 fF on A_DOUT[0] of bank 5 (at most 64)
Worst slew, slow                            0.408 ns on A_REN of bank 7 (at most 0.595)
Fanout                                      at most 8
IR drop                                     0.059% VSS, 0.075% VDD
Power on the workload, typical              39.73 mW
Bench                                       burst 8,296 cycles, latency 102 cycles
==========================================  ==========================================

4 The whole run
===============

The sign-off command ran from 12:05 to 12:34 on eight jobs, beside the
project's own checks and the hand-off views, and printed::

  SIGNOFF PASS monza_ddp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

``record`` wrote its 19 figures to runs/signoff.csv, which is committed
with this record; frozen, rebuilt, levels and faults have nothing to judge
in this configuration. make signoff exited with 0.

===========  ======  ============================================================
Check        Result  Figure or note
===========  ======  ============================================================
lock         pass    locked limits unchanged
design       pass    14 of 14
bench        pass    16 of 16, burst 8,296 cycles, latency 102 cycles
coverage     pass    lines and branches over 90%
mutants      pass    one survivor (94, control), as in F1
gatesim      pass    24 of 24, synthesized and final netlists
size         pass    80,528 cells in the synthesized netlist, all kinds
equiv        pass    6 of 6, scan held off
rtl          pass    6 of 6, scan held off
structure    pass    two lockup latches, listed
crossings    pass    9 of 9
placement    pass    legal
macros       pass    7 of 7
grid         pass    7 of 7
routing      pass    0 opens of 55,022 signal nets, 0 shorts, 0 rule violations
antenna      pass    0 nets
power        pass    39.73 mW on the workload at typical
ir           pass    0.059% VSS, 0.075% VDD
drc          pass    590 rules of the kit's main deck, 0 markers; no GDS shape missing
lvs          pass    207,814 instances, 55,278 nets, 170 ports; 0 opens, 0 shorts
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        pass    39 of 39 (section 3)
clocks       pass    16 of 16 (section 3)
electrical   pass    19 of 19 (section 3)
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    burst 8,296 (at most 8,320), latency 102 (at most 113)
===========  ======  ============================================================

The drc check notes that the kit's extra rules were not run
(``decks.extra_rules = false``, section 5) and that density was not
checked. Both drc and lvs take the SRAM macros as the kit's black boxes.

The project's own checks in the same make signoff:

==========================  ======  ============================================
Check                       Result  Figure
==========================  ======  ============================================
Floorplan and scan targets  pass    53.00%, aspect 1.4998, pins on their edges
Four-state simulation       pass    no control output unknown after reset
Scan shift, final netlist   pass    four chains traced and shifted
Idle power                  pass    6.54% (2.693 mW idle, 41.156 mW busy)
Clock tree, slow            pass    skew 0.652 ns clk, 0.101 ns ring_clk;
                                    insertion at most 3.885 ns; root gate
                                    enables keep 5.686 ns
Views and their check       pass    LEF, Liberty slow and fast, netlists,
                                    SPEF, SDC, GDS
==========================  ======  ============================================

Release run SO4
---------------

After the record was committed (commit ec47c5c), ``signoff run
signoff/monza_ddp.toml --release`` (eight jobs, its own output folder) ran
on the same layout in the same clone and printed::

  SIGNOFF PASS monza_ddp: 30 passed; not applicable: frozen, rebuilt,
  levels, faults

Its record check, which holds the main figures to runs/signoff.csv within
2%, passed 21 of 21 items. As
the release bars prescribe above 10,000 cells, its drc check left out the
kit's extra rules; the main deck ran in 1,225 s without a marker.

Notes that both runs print, and what stands behind them:

* Crossings: the reset bypass in shift mode (``other/rst_n``) is listed
  with its reason and not verified by the command; the shift mode is not
  searched, since it only shifts the chains.
* Exceptions: the false path to scan data inputs inside clk
  (constraints/monza_ddp_func.sdc) rests on the project's scan shift check,
  which traces every scan flop's SCE to the scan_en port through buffers
  alone on the final netlist.
* equiv and rtl compare with scan held off; scan_out is covered by the scan
  shift simulation.
* Power leaves out glitch power (activity from a run without cell delays).
* IR drop is static, with ideal supplies at the block's TopMetal1 pins.

5 Extra DRC rules
=================

``make signoff-extra-rules NUM_CORES=4`` started at 11:55 on the same GDS.
It runs the kit's main deck again and the maximal deck cut into six parts,
and printed::

  PASS  drc          3 of 3 items passed, 4568 s
  SIGNOFF PARTIAL monza_ddp (not signed off): 1 passed; not run: ...

==========  =========  ===========================================  =========
Part        Markers    Rules                                        Ended
==========  =========  ===========================================  =========
extra1      0          LU.a                                         12:12
extra2      0          LU.d                                         12:19
extra3      0          LU.d1                                        12:31
extra5      0          metal, via and slot rules                    12:31
extra4      0          LU.c and LU.c1                               12:57
extra0      0          every other rule of the maximal deck         13:06
back        0          main deck, metals and vias                   12:51
front       0          main deck, active, poly, contacts            12:42
wells       0          main deck, wells                             12:38
==========  =========  ===========================================  =========

The two parts that had not ended in over two and a half hours on F1 (with
409,978 fill cells of one and two sites) ended in about an hour on F2 (with
152,754 fill cells of up to eight sites). The kit's extra rules therefore
pass on F2's layout too, in a run of their own; they are not part of the
whole run's verdict, whose configuration leaves them out.

6 Open points
=============

* The SRAM data outputs are the nearest item to a limit: 60.51 fF against
  64 fF at slow. The flow does not keep a separate margin on them.
* Hold at the fast corner keeps 31 ps in both modes.
* The leaf lift of the clock tree stage had nothing to do on F2. Run L1
  (lift_l1.rst) forced it with a lower budget: 31 buffers, routed and timed
  cleanly, but clk skew fell only from 0.652 to 0.631 ns, because it lifts
  only nets whose loads are all register clock pins.
* The kit's density rules are not part of the sign-off configuration
  (decks.density is off), and the layout has no metal fill.

7 Run R5
========

R5 is a fallback run beside F2: a clean clone of the flow of F1
(commit bb8fb98) with the fill of up to eight sites (the change of commit
9128848), built with ``make gds NUM_CORES=6``. Its placement and clock tree
repeat F1's P5 and C3 figure for figure. Routing ended at -1.339 ns of
setup (TNS -6.260 ns) and +0.029 ns of hold, without a marker, after five
antenna rounds, with 150,661 fill cells. ``signoff run --only drc,lvs``
(three jobs) passed both on its GDS: the main deck in 1,645 s and LVS in
1,374 s, which showed that the decks end in under half an hour once the
fill is drawn in wide cells. R5 is not signed off; F2 replaced it.
