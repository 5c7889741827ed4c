=======================================
Run P3: placement at DATA_WIDTH 16
=======================================

1 Result
========

P3 is the flow of commit d816140 through placement (``make place``, eight
threads). The floorplan is 2313.12 x 1542.24 um (aspect 1.4998) at 53.00%
starting utilization of the scan-replaced netlist (725,327 um2 of cells and
1,121,462 um2 of SRAM over 3,484,290 um2 of core). Setup meets 9.71 ns at
the slow corner with ideal clocks. Placement took 306 s.

::

  Setup WNS before repair, slow            -0.021 ns
  Setup WNS, slow                           0.021 ns
  Setup TNS, slow                           0.000 ns
  Hold WNS, fast                           -0.035 ns
  Standard cells                            52519
  Utilization, cells and macros             54.21 %
  Clock gates                                  20 of 20

2 Worst paths
=============

The SRAM read paths are the worst, from the macro's A_DOUT to the bank's
capture register (2 to 4 cells). With ideal clocks they keep 21 to 113 ps,
so the clock tree must clock the capture registers no earlier than the
macros (design review R11).

::

  0.021  3   u_buffer.g_bank[7].u_sram.u_macro/A_DOUT[14]  u_buffer.g_capture[7].capture[14]
  0.060  4   u_buffer.g_bank[3].u_sram.u_macro/A_DOUT[19]  u_buffer.g_capture[3].capture[19]
  0.107  18  smp_valid                                     u_sequencer.buffer_clock_enable

The third path runs from the west sample pins to a root clock-gate enable in
the sequencer beside the clock root, about 1,700 um away, after the 3.9 ns
input budget. It is a risk for the clock tree stage, which takes the
insertion delay from that enable's budget.

3 Not checked
=============

Hold (the fast-corner misses are SRAM input hold, left for repair after the
clock tree), routing, scan stitching and the power grid's drop are not
judged at this stage. ``signoff run --early`` on this database passes lock,
sdc, constrained and exceptions.
