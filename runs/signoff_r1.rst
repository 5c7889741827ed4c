==========================================
Run SO1: sign-off command on route R1
==========================================

1 What was run
==============

The sign-off command ran on the routed layout of R1 in groups, each with its
own output folder, because the whole run had not been made:
``--only timing``, ``--only layout``, ``--only size,structure,crossings`` and
``--only drc,lvs``. The timing group was run three times, once before and
twice after changes to the constraints and the configuration (section 3).
Gate simulation, equivalence, the RTL comparison and the goals were not run
on this layout.

2 Results
=========

The table gives each check as the last run of its group left it.

===========  =======  ==========================================================
Check        Result   Figure or cause
===========  =======  ==========================================================
size         pass     80,528 cells in the synthesized netlist, all kinds
structure    pass     two lockup latches, listed
crossings    pass     every crossing in ``func`` has its listed scheme
parasitics   pass     every loaded net annotated
corners      pass     slow, typical and fast, both modes
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     one false path inside a clock, to scan data inputs
slack        fail     setup -0.288 ns at slow in the steering rotator, hold
                      -0.343 ns in shift from ``scan_in[3]``, hold -0.0005 ns
                      in ``func`` at fast from ``smp_i[5]``
clocks       fail     clock-pin slew 156.5 ps at typical on 2 of 5,353 pins
electrical   fail     SRAM input slew and A_DOUT load over the macro's limits
placement    pass     legal
macros       pass     inside the die, on the grid, on the supply grid
grid         pass     both nets whole and fed
power        pass     40.44 mW on the workload at the typical corner
ir           pass     0.091% on VSS and 0.078% on VDD (limit 3%)
routing      fail     36 markers and 8 shorts on Metal2 near (1466, 981) um
antenna      fail     45 nets on SRAM inputs, worst ratio 353.8 against 200
===========  =======  ==========================================================

The IR drop is taken with ideal supplies on the TopMetal1 pins. It is the
block's own share of the specification's 3%.

3 Changes between the timing runs
=================================

The first timing run failed ``sdc`` because no budget covered the scan ports
in ``func``, and ``slack`` at -2.487 ns on paths from the lockup latches into
scan data inputs, which the tool timed at the unrelated functional periods.
The structure check failed on the two lockup latches, which were not listed.

The functional constraints now cut every path that ends on a scan data
input, since ``scan_en`` is held low there. The premise is proved on each
stitched netlist by the scan shift check, which traces every scan flop's
SCE to ``scan_en`` through buffers alone. The inputs behind the lockup
latches are excluded from that cut and bounded like the other crossings.
The configuration gained a ``func`` budget for the scan ports and an
``[[allow]]`` entry for the lockup latches.

=====================  ===========  ===========  ===========
Figure                 First        Second       Third
=====================  ===========  ===========  ===========
Setup WNS, slow (ns)   -2.487       -0.288       -0.288
sdc                    19 of 21     21 of 21     21 of 21
constrained            19 of 19     18 of 19     19 of 19
=====================  ===========  ===========  ===========

4 Gate simulation and equivalence
=================================

The groups left out above were run later on the same layout
(``--only gatesim,equiv,rtl``, three jobs). All three passed.

::

  PASS  equiv        6 of 6 items passed, 83 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  gatesim      24 of 24 items passed, 249 s
  PASS  rtl          6 of 6 items passed, 361 s

The scan outputs are left out of both comparisons because scan is inserted
after synthesis. The chains are checked by the project's scan shift
simulation instead.

5 DRC and LVS
=============

The decks were run on the same layout (``--only drc,lvs``, four jobs). LVS
took 52 minutes, and each part of the DRC deck 30 to 80 minutes.

::

  FAIL  lvs          9 of 10 items passed, 3142 s
          fail shorts: 5 shorts: VDD [FILLER_59_4167/VDD (2010.72, 236.25)]
          with VSS [...], net11200 [_103705_/B1 (1482.48, 992.25)] with
          _025903_ [...] with _026710_ [...], ...

  DRC part   Markers  Rules
  back       449      TV1.a 436, M2.b 11, M3.b 1, M4.b 1
  front      0
  wells      0
  extra1-3   0
  extra5     0

Four of the LVS shorts and the Metal2 to Metal4 spacing markers are the 36
router markers near (1466, 981) um. The TV1.a markers are TopVia1 cuts of
0.42 x 1.26 um, 436 in all, on every third horizontal Metal5 stripe (y =
124, 275, 427 um and so on, a step of 151.2 um or 40 rows) at each TopMetal1
crossing. Those stripes lie over a Metal1 rail, and the stripe's TopVia1
array merged with the via stack of the rail below it. The supply short is
reported at a filler's pins, but the merged stacks are its likely cause,
since a stripe of one net lay over rails of both nets. The power grid was
changed so that every Metal5 stripe lies between two rails (runs/correlation.rst).

6 Not run or open
=================

The misses above stand in signoff/pending with their figures.
