======================================================================
Runs P12 to P14, C7 to C9 and F3: SRAM capture registers at the pins
======================================================================

1 Cause
=======

F2's worst SRAM output load was 60.51 fF at the slow corner (A_DOUT[0] of
bank 5), against the Liberty limit of 64 fF. Each data output drives one
capture register, and F2's pipeline region held the whole buffer, so the
placer put the capture registers wherever the read merge pulled them. A
script measured, on F2's placed database, the Manhattan distance from each
A_DOUT pin to its capture register, and the load of each output with the
flow's placement estimate, and on F2's final database with the slow SPEF.
The SPEF figure of bank 5 equals the sign-off command's 60.51 fF, so the
long nets are the cause.

2 Trials
========

P12 gave each bank a region of its own, six rows deep along its data pins
outside the keep-out, and shortened the pipeline region by that depth at
both sides of the channel. The registers stayed in their strips, but they
gathered at the strip's end nearest the read merge, up to 252 um from their
pins, and the whole placement moved away from F2's. Setup at placement fell
to -4.701 ns before repair and -0.874 ns after it, in the FFT's twiddle
multipliers, against +0.308 ns in F2.

P13 kept F2's regions and moved each capture register after global
placement to the x of its own pin, in the third or fourth row outside the
halo (alternating), with its tie cell in the fifth row and the bank's
capture clock gate in the fifth row at the centre of the pins. Legalization
then shifted them locally. Global placement and repair gave exactly F2's
figures (setup +0.308 ns, unit centres within 4 um), and every register lay
within 31 um of its pin.

The table below gives each bank's mean and worst distance, and its worst
SRAM output load at slow, from placement estimates unless marked.

==========  ================  ================  ===============  ===============
Bank        F2 placement      P12               P13 and P14      F2 routed (SPEF)
==========  ================  ================  ===============  ===============
0           41/133 um, 27.1   46/109 um, 22.5   25/29 um, 9.3    24.8 fF
1           27/103 um, 21.5   89/241 um, 48.2   24/29 um, 9.3    23.3 fF
2           59/232 um, 48.8   62/233 um, 48.9   24/29 um, 9.3    49.9 fF
3           79/245 um, 51.4   42/232 um, 48.9   25/29 um, 9.3    48.4 fF
4           48/164 um, 33.1   47/116 um, 23.9   21/25 um, 8.7    19.8 fF
5           89/239 um, 47.8   84/252 um, 50.3   21/25 um, 8.7    60.5 fF
6           52/207 um, 41.5   69/198 um, 42.3   21/25 um, 8.7    48.3 fF
7           88/210 um, 44.2   31/102 um, 23.5   22/31 um, 9.3    54.1 fF
==========  ================  ================  ===============  ===============

The clock tree of P13 (C7) met setup (+0.198 ns) and hold (+0.050 ns), and
the SRAM read slack rose from F2's 1.940 ns to 2.029 ns. But the estimated
clk register arrivals spread from 3.533 to 4.524 ns, against 3.561 to
4.173 ns in F2, which leaves no room in the 0.971 ns skew budget once the
routes are extracted (F2 gained 0.04 ns there). The latest registers were
the capture registers of the east banks. The path to their clock gates
holds two of the tree builder's latency-balancing delay buffers, and
reaches the gate of bank 3 at 3.87 ns against 3.32 ns in F2.

P14 left the capture clock gates where global placement put them. The
arrivals of C8 were the same within 5 ps, so the gate's place is not the
cause. The earliest registers (3.533 to 3.8 ns) were seven buffer
registers on three leaf nets that also drive tree buffers, which the leaf
lift skipped. C9 extends the lift to such nets: the register clock pins
alone move behind a new sg13g2_buf_4 (``insert_buffer -load_pins``).

========================================  ============  ============  ============
Figure (clock tree stage, slow estimate)  F2 (C6)       C7 (P13)      C9 (P14)
========================================  ============  ============  ============
Setup WNS                                 +0.201 ns     +0.198 ns     +0.198 ns
Hold WNS, fast                            +0.051 ns     +0.050 ns     +0.050 ns
SRAM read slack                           1.940 ns      2.029 ns      2.029 ns
Leaf lift buffers, clk                    0             24            28
Register arrivals, clk                    3.561-4.173   3.533-4.524   3.771-4.519
Cells added by repair after the tree      150           171           169
========================================  ============  ============  ============

3 Routed result (run F3)
========================

F3 ran the routing stage on C9 in the working build at eight threads, then
``make views`` and ``make clock-tree``. The loads below come from the slow
SPEF of the final database, read by the same script that reproduced F2's
60.51 fF. Every output stays under 11 fF, a sixth of the limit and well
inside the 51 fF (80%) aimed at.

=========================================  ============  ============
Figure (after routing)                     F2 (R6)       F3
=========================================  ============  ============
Setup WNS, slow                            +1.317 ns     +1.243 ns
Hold WNS, fast                             +0.031 ns     +0.030 ns
Router markers, antenna violations         0, 0          0, 0
Cells new or changed by repair             -             27
Standard cells without fill                55,052        55,093
Worst SRAM output load, slow (SPEF)        60.51 fF      10.44 fF
Register skew clk, slow, extracted         0.652 ns      0.736 ns
Register skew ring_clk, slow               0.101 ns      0.103 ns
Routing stage run time                     2,321 s       2,602 s
=========================================  ============  ============

The worst load per bank after routing is 8.93, 9.62, 10.44, 9.60, 8.66,
8.88, 9.97 and 8.78 fF for banks 0 to 7. The clk register skew grew by
0.084 ns, because the capture registers' branch is clocked later than in
F2 (section 2). It keeps 0.235 ns of the 0.971 ns budget. The earliest
register is still ``u_buffer.col_start`` (3.462 ns after extraction),
whose lift the estimate overstated.

4 Decision
==========

P14 with C9's lift is the flow of the release. F3's views were released
into views/ as the reference that every later build is held to. The
sign-off command then passed on F3's layout (SO5, 32 checks), and the
release run F4 rebuilt the same layout from a clean checkout
(signoff_f4.rst).
