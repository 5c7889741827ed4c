===============================================
Run F1: make signoff from a clean checkout
===============================================

1 What was run
==============

F1 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit b7920f8, with build/ linked to an empty cache folder. It rebuilt every
stage from synthesis and ran the sign-off command in both modes at the slow,
typical and fast corners, beside the project's own checks and the hand-off
views. Before the own checks started, the clone was brought to commit 6e9794d,
which adds the idle power check and changes nothing that the flow reads. The
flow stages are P5 (placement), T2 (stitching), C3 (clock tree) and R3
(routing with the repair after routing) in the run table.

The same layout was judged a second time by the sign-off command with every
check but drc, lvs and record (``--only ...``, four jobs), because the DRC
deck takes hours. Its report is the source of the figures in section 3. The
pending list was brought up to date from it (commit 4ff5649) while the decks
of the whole run were still working.

2 Flow
======

The flow figures below come from the stage reports of F1. Setup is at the
slow corner with the sign-off RC scaling, hold at the fast corner unless
marked.

==============================  ============  ============  ============
Figure                          Placement     Clock tree    Routing
==============================  ============  ============  ============
Setup WNS, before repair (ns)   +0.020        -2.862        -6.518
Setup WNS (ns)                  +0.020        -0.138        -1.385
Setup TNS (ns)                  0.000         -0.153        -6.736
Hold WNS, fast (ns)             -0.118        +0.050        +0.030
Hold WNS, slow (ns)             -             +0.153        +0.149
Standard cells                  54,593        57,762        58,033
Standard-cell area (um2)        786,404       873,775       875,551
==============================  ============  ============  ============

The floorplan is that of the RTL freeze: die 2313.12 x 1542.24 um, 53.00%
starting utilization, aspect 1.4998. The four scan chains hold 1,337 to 1,338
flops, with two lockup latches. The clock tree has 1,574 buffers. After the
tree, with the SRAM clock pins hung on the register tree about 1 ns ahead of
their capture registers (design review R11), the SRAM read paths keep
0.768 ns and the SRAM input paths 4.402 ns at slow, and repair added 242
cells, the hold buffers among them.

Global routing ended without overflow after 13 extra iterations. The
detailed router went from 13,095 markers to none in six passes. Antenna
repair after routing took three rounds (146, 4 and 2 nets), and none was
left. The repair on the extracted routes changed 46 cells (4 buffers for
load, 37 upsized, 9 hold buffers) and rerouted 134 nets without a marker.
The stage took 54 minutes on eight threads.

The setup miss after routing is in the rotator's CORDIC stage 3 (section 4).

3 Sign-off checks
=================

The table gives every check of the sign-off command on F1, from the run
without the decks. Failures that are only stale rows of the pending list of
commit b7920f8 are marked as such.

===========  ======  ============================================================
Check        Result  Figure or cause
===========  ======  ============================================================
lock         pass    locked limits unchanged
design       pass    14 of 14
bench        pass    16 of 16, burst 8,296 cycles, latency 102 cycles
coverage     pass    lines and branches over 90%
mutants      pass    one equivalent survivor (94, control)
gatesim      pass    24 of 24, synthesized and final netlists
size         pass    80,528 cells in the synthesized netlist, all kinds
equiv        pass    6 of 6, scan held off
rtl          pass    6 of 6, scan held off
structure    pass    two lockup latches, listed
crossings    pass    9 of 9
placement    pass    legal
macros       pass    7 of 7
grid         pass    both nets whole and fed
routing      pass    0 opens, 0 shorts, 0 rule violations (stale row only)
antenna      pass    0 nets (stale row only)
power        pass    42.56 mW on the workload, typical corner
ir           pass    0.064% on VSS, 0.078% on VDD (limit 3%)
corners      pass    12 of 12
parasitics   pass    3 of 3
sdc          pass    21 of 21
exceptions   pass    3 of 3
slack        fail    setup -1.385 ns on 10 endpoints at slow in func; hold met
                     in both modes at every corner (stale hold rows)
clocks       fail    clk port skew 0.527 ns at slow against 0.5 ns, 16 of 133
                     port registers; clock slew 81.3 ps at typical (stale row)
electrical   open    A_DOUT[7] of SRAM bank 6 at 90.95 fF against 64 fF
constrained  fail    ring_clk to clk paths into one scan input behind a lockup
                     latch are not bounded
goals        pass    2 of 2
===========  ======  ============================================================

::

  figures: bench_burst_cycles=8296 bench_latency_cycles=102 synth_cells=80528
  die_area_um2=3.5674e+06 core_area_um2=3.4843e+06 cell_area_um2=8.7555e+05
  wire_length_um=3.5575e+06 power_mw=42.556 period_ns=9.71
  setup_slack_ns=-1.3854 hold_slack_ns=0.024767

4 Causes of the misses
======================

Setup. The worst path runs from the direction register ``y_negative[0]`` of
CORDIC stage 3 to ``out_y[16]``. Before the repair, a few nets in the stage
carried several times the capacitance of their span: the two-pin net
``_072886_`` spans 89 um and carried 187 fF, and its nand2_1 took 1.65 ns.
The repair rerouted that net (25 fF after), but only the nets of cells that
it changed were rerouted, so other detours stayed. The launch clock also
arrives 0.39 ns after the capture clock on that path. The placement picture
(runs/monza_ddp_place.png) shows why the router detoured there: the
pipeline region holds the rotator, FFT and corrector in the east 1,450 um of
the channel, packed at the placer's target density, while the west half of
the channel holds little more than the writer and the capture registers.
The next placement should give the pipeline the whole channel. A second routing
run with a reroute of every detoured net (R4, route_r4.rst) reached -1.197 ns.

Port skew. The sequencer's framing counter registers sit on a branch that
arrives 0.53 ns ahead of the mean arrival of the port registers at slow.

Unbounded crossing. The functional SDC exempts the scan inputs behind the
lockup latches from its false path to scan data inputs, and bounds them as a
crossing. It found them as direct loads of the latch output. In F1 a hold
buffer stands between the second latch of chain 3 and its scan input, so
that input fell under the false path. The SDC now follows the latch output
through buffers and delay cells. A timing session on F1 with it bounds the
path (8.45 ns of slack against the 9.71 ns bound), and the constrained check
passes on R4.

SRAM output load. A_DOUT[7] of bank 6 is the one SRAM pin over its limit.
The routing stage's own check after the repair reported no load violation
on the same extraction and scaling, and the difference is not explained
yet.

5 Project checks
================

The own checks ran on the same build. Each figure below is from its report.

==========================  ======  ==============================================
Check                       Result  Figure
==========================  ======  ==============================================
make check-floorplan        pass    53.00%, aspect 1.4998, 168 of 168 ports on
                                    their edges, four chains of 1,337 to 1,338
make four-state             pass    no control output unknown after reset
make scan-shift             pass    every chain shifts in its traced length
make idle-power             pass    8.26% (3.644 mW idle, 44.115 mW busy)
make clock-tree             fail    register skew at slow 1.044 ns on clk and
                                    1.485 ns on ring_clk (budget 0.971 ns)
make views, views-check     pass    LEF, Liberty slow and fast, netlists, SPEF
==========================  ======  ==============================================

Insertion delay at slow is at most 4.429 ns on clk (budget 4.855 ns) and
4.006 ns on ring_clk. The root gates' enables keep 5.48 to 7.49 ns of slack
at slow. The idle window's standard-cell power is 87% clock network
(3.175 mW), which runs through the root gates' inputs between bursts.

6 Decks
=======

The kit's DRC deck runs in nine parts, each a single KLayout process, and
LVS beside them. The six extra parts are the kit's maximal deck, which the
sign-off command cuts by rule: the latch-up rules LU.a, LU.d, LU.d1 and LU.c
with LU.c1 each alone, the metal, via and slot rules together, and every
other rule in the first part. (An earlier version of this table called the
first part the density and fill rules; the density deck is a separate part
of the drc check.) The table gives the parts as they stood when this record
was written, about two hours after they started.

==========  =========  ===========================================
Part        Markers    Rules
==========  =========  ===========================================
back        0          metals and vias, TV1.a among them
front       0          active, poly, contacts
wells       0          wells
extra1      0          LU.a
extra2      0          LU.d
extra3      0          LU.d1
extra5      0          metal, via and slot rules
extra0      -          every other rule of the maximal deck, not finished
extra4      -          LU.c and LU.c1, not finished
==========  =========  ===========================================

On R1 the same two parts had not finished after 2 hours 48 minutes either.
The TopVia1 markers of R1 (436) and its router shorts are gone. LVS had
extracted the layout and was comparing. Until both decks end, DRC and LVS
are not judged on F1, and the verdict of the whole run is not in.
