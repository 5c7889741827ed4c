=====================================
Runs P1 and P2: placement regions
=====================================

1 Cause
=======

The plan places the sequencer with the root clock gates beside the clock root
and the read merge and pipeline at the east end of the channel. The placer
was guided by regions, one per group, holding the group's registers and the
logic that feeds only them.

In P1 the pipeline region was two boxes, the channel and the strip east of
the SRAM rows. Wirelength grew about three times, repair could not recover
it and detailed placement stopped.

::

  [ERROR DPL-0036] Detailed placement failed.
  Setup WNS, slow                          -6.742 ns
  Setup TNS, slow                        -839.061 ns

2 Fix
=====

Each region is one rectangle clear of the macros. The clock-root region is
300 x 200 um north of the ``clk`` pin, and the pipeline region runs from 900
um west of the SRAM rows' east end to the east core edge. The regions guide
global placement only and are dropped before repair and legalization,
because repair buffers join no group.

3 Figures
=========

The table compares the two runs at DATA_WIDTH 18.

=========================  ==========  ==========
Figure                     P1          P2
=========================  ==========  ==========
Setup WNS, slow (ns)       -6.742      +0.008
Setup TNS, slow (ns)       -839.061    0.000
Setup WNS before repair    -           -5.646
Standard cells             53,806      54,170
Detailed placement         failed      legal
=========================  ==========  ==========

A trial global route of P2 had no overflow. It was not kept as a stage.
