===========================================
Runs T1 and C1: scan stitching, clock tree
===========================================

1 Scan stitching (T1)
=====================

The stitch stage orders the 5,351 scan flops of P3 by location into four
chains of nearly equal length. A chain that passes between ``clk`` and
``ring_clk`` registers does so through a lockup latch, and no chain ends on a
synchronizer's first stage. The stage report gives the chains below.

::

  Chain    Flops    Hops (um)  Clock order
  0         1337        33130  clk (1337)
  1         1338        22347  clk (1338)
  2         1338        24370  clk (1338)
  3         1338        34609  clk (532) -> lockup -> ring_clk (271) -> lockup -> clk (535)

The scan shift simulation (``make scan-shift``) traced the same four chains in
the netlist written from the stitched database, and shifted a walking and a
random pattern through each in exactly its length. It rejects a copy with one
link cut (``make scan-shift-fails``). Setup stayed at +0.021 ns.

2 Clock tree (C1)
=================

The SRAM clock pins are taken off the tree before it is built and hung
afterwards on the net of the register tree whose arrival lands about 1 ns
ahead of the bank's capture registers (design review R11). The flow SDC is
then read again with propagated clocks, and timing is repaired at both
corners. The stage report of C1 is below.

::

  Setup WNS before repair, slow            -0.265 ns
  Hold WNS before repair, fast             -0.348 ns
  Setup WNS, slow                           0.018 ns
  Hold WNS, fast                            0.030 ns
  Hold WNS, slow                            0.036 ns
  SRAM read slack, slow                     1.031 ns
  SRAM input slack, slow                    3.512 ns
  Input port slack, slow                    2.457 ns
  Input port hold slack, fast               0.048 ns
  Clock tree buffers                         1502
  Cells added by repair after the tree        150
  Standard-cell area                     843469.2 um2

The SRAM clocks arrive at 2.44 to 2.87 ns at the slow corner. The read path
keeps 1.03 ns, close to the plan's estimate of 1.1 ns. Repair after the tree
added 150 cells in all, against the plan's budget of about 720 hold delay
cells for the SRAM inputs. The SRAM clocks are set about 1 ns ahead of the
bank registers, which adds to the inputs' hold margin. The individual SRAM
hold paths were not read.

3 Not checked
=============

Skew and insertion delay are given by the tree builder's own report only; the
project's script for them is not written yet. These figures rest on
placement parasitics, not on extraction.
