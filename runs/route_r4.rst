=============================================
Run R4: rerouting the detoured nets of F1
=============================================

1 What was run
==============

R4 ran the routing stage again on the clock tree database of F1 (C3), with
one change in the repair after routing: signal nets whose extracted
capacitance exceeds three times a half-perimeter estimate (0.2 fF/um, 10 um
added) are rerouted together with the nets that the repair touched. Up to
the repair, R4 repeats F1 exactly (13,095 markers after the first pass, the
same 46 repaired cells), so the difference is the reroute alone. The stage
ran from a frozen copy of flow/route.tcl on eight threads. The sign-off
command then judged its timing group (``--only timing``, four jobs) with the
functional SDC that follows lockup latch outputs through buffers.

2 Result
========

The reroute took 37 detoured nets and 126 repaired ones, and the router
ended without a marker or an antenna violation. The table compares the
sign-off figures of R4 and F1.

===================================  ============  ============
Figure                               F1            R4
===================================  ============  ============
Setup WNS, slow (ns)                 -1.385        -1.197
Setup TNS, slow (ns)                 -6.736        -5.597
Endpoints missing setup              10            9
Hold WNS, worst corner (ns)          +0.025        +0.025
constrained                          18 of 19      19 of 19
clk port skew at slow (ns)           0.527         0.527
A_DOUT[7] of bank 6, slow (fF)       90.95         91.59
Routing stage (s)                    3,253         3,465
===================================  ============  ============

::

  FAIL  slack  setup/func/slow_1p08V_125C: -1.197 ns (at least 0),
        u_rotator.cordic[3].iteration_pair.y_negative[0]$_DFF_P_/Q to
        u_rotator.cordic[3].iteration_pair.out_y[16]$_DFF_P_/D; 9 of 5751
        endpoints miss, by 5.597 ns in all
  PASS  constrained  19 of 19 items passed

3 Decision
==========

The reroute of detoured nets stays in the routing stage, and the SDC change
stays, since it closes the unbounded lockup crossing of F1. The reroute wins
0.19 ns, which leaves most of the setup miss. The rest of the miss needs the
placement change named in signoff_f1.rst (section 4), so that the first
route has no detours to mend.

4 Not run
=========

R4 is not a whole run: synthesis to clock tree are F1's, no GDS was
streamed, and only the timing group of the sign-off command was run.
