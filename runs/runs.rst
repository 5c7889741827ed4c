=====================
Monza-DDP run table
=====================

1 Runs
======

Each flow run of the block is listed below with the stage it reached. WNS and
TNS are setup at the slow corner (1.08 V, 125 C) at 9.71 ns, with the 5%
derates and 0.29 ns uncertainty, and hold is at the fast corner. Before the
clock tree the clocks are ideal. Area is standard-cell area after the stage.
A dash marks a figure that the stage does not give.

=====  ==========  ===============  ==========  =========  =========  ========  =====  ===============
Run    Width (W)   Stage reached    WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
=====  ==========  ===============  ==========  =========  =========  ========  =====  ===============
S1     18          Synthesis        -           -          -          -         -      654,356
P1     18          Placement, stop  -6.742      -839.061   -0.056     -         -      799,699
P2     18          Placement        +0.008      0.000      -0.058     0 (trial) -      805,164
S2     16          Synthesis        -           -          -          -         -      607,072
P3     16          Placement        +0.021      0.000      -0.035     -         -      767,397
T1     16          Scan stitching   +0.021      0.000      -0.023     -         -      774,956
C1     16          Clock tree       +0.018      0.000      +0.030     -         -      843,469
G1     16          Global route     -           -          -          0         -      -
R1     16          Detailed route   +0.291      0.000      -0.161     0         36     843,622
SO1    16          Sign-off on R1   -0.288      -0.452     -0.343     -         36     843,622
=====  ==========  ===============  ==========  =========  =========  ========  =====  ===============

Synthesis areas count logic, flops and clock gates without buffers and ties.
The records below give the cause and the decision of each run.

* S1 and S2: width.rst
* P1 and P2: regions.rst
* P3: place_w16.rst
* T1 and C1: stitch_cts.rst
* G1: the global route of C1 inside the routing stage, 4,573,144 um of wire
  with no overflow on any layer (Metal2 45.8% and Metal3 45.3% used). The
  antenna check after it found 517 violations, which 581 jumpers on 511 nets
  cut to 12 and 28 diodes to none
* R1: route.rst
* SO1: signoff_r1.rst (hold is the worst of both modes and all corners)
