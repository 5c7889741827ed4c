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

=====  ==========  ===============  ==========  =========  =========  =========  =====  ===============
Run    Width (W)   Stage reached    WNS (ns)    TNS (ns)   Hold (ns)  Overflow   DRC    Area (um2)
=====  ==========  ===============  ==========  =========  =========  =========  =====  ===============
S1     18          Synthesis        -           -          -          -          -      654,356
P1     18          Placement, stop  -6.742      -839.061   -0.056     -          -      799,699
P2     18          Placement        +0.008      0.000      -0.058     0 (trial)  -      805,164
S2     16          Synthesis        -           -          -          -          -      607,072
P3     16          Placement        +0.021      0.000      -0.035     -          -      767,397
T1     16          Scan stitching   +0.021      0.000      -0.023     -          -      774,956
C1     16          Clock tree       +0.018      0.000      +0.030     -          -      843,469
G1     16          Global route     -           -          -          0          -      -
R1     16          Detailed route   +0.291      0.000      -0.161     0          36     843,622
SO1    16          Sign-off on R1   -0.288      -0.452     -0.343     -          36     843,622
E0     16          Repair on R1     -           -          -          -          -      -
P4     16          Placement        +0.037      0.000      -0.097     -          -      773,437
C2     16          Clock tree       +0.248      0.000      +0.050     -          -      862,569
R2     16          Detailed route   -           -          -          0          0      -
P5     16          Placement        +0.020      0.000      -0.118     -          -      786,404
T2     16          Scan stitching   +0.020      0.000      -0.107     -          -      793,996
C3     16          Clock tree       -0.138      -0.153     +0.050     -          -      873,775
R3     16          Route, repair    -1.385      -6.736     +0.030     0          0      875,551
SO2    16          Sign-off on R3   -1.385      -6.736     +0.025     -          0 (*)  875,551
R4     16          Route, repair    -1.197      -5.597     +0.025     0          0      875,551
R5     16          Route, repair    -1.339      -6.260     +0.029     0          0 (+)  875,419
P6     16          Placement, stop  -           -          -          -          -      -
P7     16          Placement        -0.185      -0.753     -0.151     -          -      771,581
P8     16          Placement        -3.103      -342.340   +0.007     -          -      815,600
C4     16          Clock tree       -0.480      -4.012     +0.051     -          -      853,098
P10    16          Placement        +0.308      0.000      -0.089     -          -      764,158
C5     16          Clock tree       +0.201      0.000      +0.051     -          -      837,072
P11    16          Placement        +0.308      0.000      -0.089     -          -      764,158
T3     16          Scan stitching   +0.299      0.000      -0.081     -          -      771,751
C6     16          Clock tree       +0.201      0.000      +0.051     -          -      837,072
R6     16          Route, repair    +1.317      0.000      +0.031     0          0      838,068
SO3    16          Sign-off on R6   +1.300      0.000      +0.031     -          0      838,068
SO4    16          Release on R6    +1.300      0.000      +0.031     -          0      838,068
L1     16          Route, repair    +1.299      0.000      +0.030     0          0      838,197
P12    16          Placement        -0.874      -32.470    -0.089     -          -      745,978
P13    16          Placement        +0.308      0.000      -0.088     -          -      763,884
C7     16          Clock tree       +0.198      0.000      +0.050     -          -      838,050
P14    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C8     16          Clock tree       +0.198      0.000      +0.050     -          -      838,033
C9     16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R7     16          Route, repair    +1.243      0.000      +0.030     0          0      839,062
SO5    16          Sign-off on R7   +1.243      0.000      +0.030     -          0      839,062
P15    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C10    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R8     16          Route, repair    +1.243      0.000      +0.030     0          0      839,062
SO6    16          Sign-off on R8   +1.243      0.000      +0.030     -          0      839,062
SO7    16          Release on R8    +1.243      0.000      +0.030     -          0      839,062
E1     16          ECO on R7, stop  -           -          -          -          60     -
E2     16          ECO on R7        +1.243      0.000      +0.030     -          0      839,124
SO8    16          Sign-off on E2   +1.243      0.000      +0.030     -          0 (o)  839,124
E3     16          ECO on R7        +1.243      0.000      +0.030     -          0      839,124
SO9    16          Sign-off on E3   +1.243      0.000      +0.030     -          0      839,124
P16    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C11    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R9     16          Route, repair    +1.243      0.000      +0.030     0          0      839,062
SO10   16          Sign-off on R9   +1.243      0.000      +0.030     -          0      839,062
E4     16          ECO on R9        +1.243      0.000      +0.030     -          0      839,124
SO11   16          Sign-off on E4   +1.243      0.000      +0.030     -          0      839,124
SO12   16          Release on E4    +1.243      0.000      +0.030     -          0      839,124
P17    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C12    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R10    16          Route, repair    +1.243      0.000      +0.030     0          0      839,062
SO13   16          Sign-off on R10  +1.243      0.000      +0.030     -          0      839,062
E5     16          ECO on R10       +1.243      0.000      +0.030     -          0      839,124
SO14   16          Sign-off on E5   +1.243      0.000      +0.030     -          0      839,124
SO15   16          Release on E5    +1.243      0.000      +0.030     -          0      839,124
SO16   16          Release on R10   +1.243      0.000      +0.030     -          0      839,062
E6     16          ECO, stopped     -           -          -          -          -      -
E7     16          ECO, stopped     -           -          -          -          0      -
E8     16          ECO on E5        +1.243      0.000      +0.030     -          0      842,818
SO17   16          Sign-off on E8   +1.243      0.000      +0.030     -          0      842,818
E9     16          ECO on E5        +1.243      0.000      +0.030     -          0      843,413
SO18   16          Sign-off on E9   +1.243      0.000      +0.030     -          0      843,410
P18    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C13    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R11    16          Route, repair    +1.243      0.000      +0.030     0          0      839,062
SO19   16          Sign-off on R11  +1.243      0.000      +0.030     -          0      839,062
E10    16          ECO on R11       +1.243      0.000      +0.030     -          0      839,124
SO20   16          Sign-off on E10  +1.243      0.000      +0.030     -          0      839,124
E11    16          ECO on E10       +1.243      0.000      +0.030     -          0      843,413
SO21   16          Sign-off on E11  +1.243      0.000      +0.030     -          0      843,413
SO22   16          Release on E11   +1.243      0.000      +0.030     -          0      843,413
P19    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C14    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R12    16          Route, repair    +1.251      0.000      +0.030     0          0      839,037
E12    16          ECO on R12       +1.251      0.000      +0.030     -          0      839,098
E13    16          ECO on E12       +1.251      0.000      +0.029     -          0      843,371
E14    16          ECO, stopped     -           -          -          -          -      -
E15    16          ECO, stopped     -           -          -          -          -      -
E16    16          ECO on E12       +1.251      0.000      +0.039     -          0      843,404
P20    16          Placement, stop  -5.195      -1541.889  -0.076     -          -      871,828
P21    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C15    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R13    16          Route, repair    +1.265      0.000      +0.033     0          0      838,913
E17    16          ECO on R13       +1.265      0.000      +0.033     -          0      838,975
E18    16          ECO on E17       +1.265      0.000      +0.033     -          0      843,281
P22    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C16    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R14    16          Route, repair    +1.265      0.000      +0.033     0          0      838,913
SO23   16          Release on R14   +1.265      0.000      +0.033     -          0      838,913
E19    16          ECO on R14       +1.265      0.000      +0.033     -          0      838,975
SO24   16          Release on E19   +1.265      0.000      +0.033     -          0      838,975
E20    16          ECO on E19       +1.265      0.000      +0.033     -          0      843,281
SO25   16          Release on E20   +1.265      0.000      +0.033     -          0      843,281
E21    16          ECO, stopped     -           -          -          -          -      -
E22    16          ECO on E20       +1.265      0.000      +0.033     -          0      843,335
E23    16          ECO on E20       +1.265      0.000      +0.033     -          0      843,335
SO26   16          Sign-off on E23  +1.265      0.000      +0.033     -          48     843,335
E24    16          ECO on E20       +1.265      0.000      +0.033     -          0      843,335
SO27   16          Partial on E24   -           -          -          -          -      -
SO28   16          Sign-off on E24  +1.265      0.000      +0.033     -          0      843,335
E25    16          ECO on E20       +1.265      0.000      +0.033     -          0      843,320
SO29   16          Partial on E25   +1.265      0.000      +0.033     -          0      -
P23    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C17    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R15    16          Route, repair    +1.265      0.000      +0.033     0          0      838,913
SO30   16          Release on R15   +1.265      0.000      +0.033     -          0      838,913
E26    16          ECO on R15       +1.265      0.000      +0.033     -          0      838,975
SO31   16          Release on E26   +1.265      0.000      +0.033     -          0      838,975
E27    16          ECO on E26       +1.265      0.000      +0.033     -          0      843,281
SO32   16          Release, stop    -           -          -          -          -      -
P24    16          Placement        +0.308      0.000      -0.088     -          -      763,882
C18    16          Clock tree       +0.198      0.000      +0.050     -          -      838,070
R16    16          Route, repair    +1.265      0.000      +0.033     0          0      838,913
SO33   16          Release on R16   +1.265      0.000      +0.033     -          0      838,913
E28    16          ECO on R16       +1.265      0.000      +0.033     -          0      838,975
SO34   16          Release on E28   +1.265      0.000      +0.033     -          0      838,975
E29    16          ECO on E28       +1.265      0.000      +0.033     -          0      843,281
SO35   16          Release on E29   +1.265      0.000      +0.033     -          0      843,281
E30    16          ECO on E29       +1.265      0.000      +0.033     -          0      843,320
SO36   16          Release on E30   +1.265      0.000      +0.033     -          0      843,320
SO37   16          Record on E30    -           -          -          -          -      843,320
SO38   16          Release on E30   +1.265      0.000      +0.033     -          0      843,320
=====  ==========  ===============  ==========  =========  =========  =========  =====  ===============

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
* E0, P4, C2 and R2: correlation.rst. E0 tried the repair after routing as a
  stage of its own on R1 and was stopped in its reroute. W2 (P4 to R2) ran
  the flow with the corrected parasitics through routing, and its routed
  database was lost when the stage failed after writing it
* P5, T2, C3, R3 and SO2: signoff_f1.rst, the stages of run F1, which is
  ``make signoff`` on a clean checkout of commit b7920f8. SO2's DRC column
  counts the markers of the kit's deck; (*) in the seven of its nine parts
  that had finished
* R4: route_r4.rst, the routing stage of F1 again with a reroute of detoured
  nets; its figures are from the timing group of the sign-off command
* R5: the routing stage of F1's clock tree database (C3) again, in a clean
  clone of the flow of F1 with fill of up to eight sites, as a fallback for
  the placement change; (+) the kit's main DRC deck and LVS passed on its
  GDS (``--only drc,lvs``, three jobs: DRC 1,645 s, LVS 1,374 s). It is
  recorded in signoff_f2.rst, section 7
* P6 to P10, C4 and C5: placement_p6.rst, the trials that spread the
  pipeline region over the whole channel (P9's placement repeats P7's
  figures; C4 is its clock tree)
* P11, T3, C6, R6 and SO3: signoff_f2.rst, the stages of run F2, which is
  ``make signoff`` on a clean checkout of commit 4e81b58 with the pending
  list of 49fcd47. SO3 ended with SIGNOFF PASS; its DRC column counts the
  markers of the kit's main deck, and the extra rules are in section 5 of
  that record
* SO4: signoff_f2.rst, section 4, the release run of the sign-off command
  on the same layout, SIGNOFF PASS with the record compared
* L1: lift_l1.rst, the clock tree and routing of F2 again with the leaf
  lift budget lowered to 0.45 ns, to try the lift on a routed layout
* P12 to P14, C7 to C9 and R7: capture_p12.rst, the capture registers
  moved to their SRAM pins. R7 is the routing stage of run F3, in the
  working build, whose views were released into views/
* SO5: capture_p12.rst and signoff_f4.rst, the sign-off command on F3's
  layout in the working build, SIGNOFF PASS
* P15, C10, R8, SO6 and SO7: signoff_f4.rst, the stages of run F4, which is
  ``make signoff`` on a clean checkout of commit 93165e0, release 1.0.
  They repeat P14, C9 and R7 exactly, and R8's final database is
  byte-identical to R7's. SO6 is the sign-off command in that make signoff
  and SO7 its release run on the same layout
* E1 to E3 and SO8 to SO9: signoff_f5.rst, section 2, the port buffer ECO
  of release 1.1 on release 1.0's final database (R7, byte-identical to
  R8) in the working build. E1 was stopped with 61 router markers on the
  new nets; E2 routed without markers but left the three new port nets
  unrouted, and its sign-off run SO8 failed routing, parasitics and LVS on
  them ((o): 3 opens); E3 is the stage as released, whose views are
  committed in views/, and SO9 its sign-off run in the working build,
  which failed only record, as release 1.1 had no record yet.
  The ECO rows' areas are standard-cell area without fill
* P16, C11, R9, SO10, E4, SO11 and SO12: signoff_f5.rst, the stages of run
  F5, which is ``make signoff`` on a clean checkout of commit 4e785c9,
  release 1.1. P16 to R9 rebuild release 1.0 and SO10 signs it off; E4 is
  the ECO, SO11 release 1.1's sign-off command in that make signoff and
  SO12 its release run on the same layout. F5's make signoff exited with
  an error, because release 1.1's idle power check stopped at its time-out
  on the loaded machine (signoff_f5.rst, section 4)
* P17, C12, R10, SO13, E5, SO14, SO15 and SO16: signoff_f6.rst, the stages
  of run F6, which is ``make signoff`` on a clean checkout of commit
  84f97fd. P17 to R10 rebuild release 1.0 with the same cells, connections
  and placement as R9 (synthesis numbered eight buffers in another order,
  so the database is not byte-identical), and SO13 signs it off; E5 is the
  ECO and SO14 release 1.1's sign-off command, both in that make signoff,
  which exited with 0, every check passing. SO15 and SO16 are the release
  runs of release 1.1 and release 1.0 on the same layouts
* E6 to E9, SO17 and SO18: signoff_f7.rst, section 2, the trials of
  release 1.2's ECO (eco/saturation_count.tcl) on run F6's release 1.1
  database (the final database of E5) in the working build. E6
  stopped with a crash of the incremental global router, E7 when antenna
  repair moved a start cell. SO17, the sign-off run on E8, failed
  electrical (fanout of the new nets and the reset slew), goals (nets
  rerouted), faults (the S2 copy) and record; E9 is the stage as released
  and SO18 its sign-off run, whose electrical, slack, frozen and goal
  figures passed. The ECO rows' areas are standard-cell area without fill
* P18, C13, R11, SO19, E10, SO20, E11, SO21 and SO22: signoff_f7.rst, the
  stages of run F7, which is ``make signoff`` on a clean checkout of
  commit 6f6b713. P18 to R11 rebuild release 1.0 byte for byte as F3 to
  F5 did, and SO19 signs it off; E10 is release 1.1's ECO, equal to E3
  and E4, and SO20 its sign-off run; E11 is release 1.2's ECO on E10 and
  SO21 its sign-off run, which failed only ``rebuilt``, on views written
  from E9. SO22 is release 1.2's release run on E11 with views written
  from E11
* P19, C14, R12 and E12 to E16: signoff_f10.rst, sections 3 and 4, run
  V1: release 1.0's flow on the synthesis netlist of one Yosys thread
  (820e5f41), release 1.1's ECO on it (E12) and release 1.2's ECO on E12:
  E13 without the hold closure (repeated in a second folder, byte for
  byte), E14 and E15 stopped in the closure, and E16 with it. P19 and
  C14 repeat P18 and C13 figure for figure
* P20: signoff_f10.rst, section 2, run V2: release 1.0's placement on the
  first canonical netlist, which renamed 1,518 buffers; stopped after
  scan stitching
* P21, C15, R13, E17 and E18: signoff_f10.rst, section 3, run V3, the
  repeatable build on the canonical netlist (commit c0f2e4e), whose
  views of all three releases are committed (59ff45e). E18's hold closure
  found no endpoint under 0.032 ns
* P22, C16, R14, SO23, E19, SO24, E20 and SO25: signoff_f10.rst, the
  stages of run F10, which is ``make signoff SIGNOFF_ARGS=--release`` on
  a clean checkout of commit 59ff45e. Every database is byte-identical to
  V3's. SO23, SO24 and SO25 are the sign-off command's runs with the
  release bars on releases 1.0, 1.1 and 1.2, and all three passed
* E21 to E25 and SO26 to SO29: signoff_f11.rst, section 3, the trials of
  release 1.3's ECO (eco/ring_node_reset.tcl) in the working build, whose
  release 1.2 database is byte-identical to E20's. E21 is three starts
  stopped by the stage's own checks. SO26, ``make signoff-1.3`` on E23,
  failed routing and drc: the hold closure's extraction had dropped every
  net's min-area patches (48 DRC markers, 9,759 min-area markers of the
  router's check). E24 routes once more after the extraction. SO27 is
  ``--only frozen,routing`` on E24, SO28 ``make signoff-1.3`` with
  ``--record`` on E24, which failed only ``rebuilt`` (no views yet), and
  E25 removes the two cells left without a load. SO29 is a partial run on
  E25 (frozen, routing, goals, structure, electrical, slack, lvs, drc,
  equiv); its DRC column is that of the main deck
* P23, C17, R15, SO30, E26, SO31, E27 and SO32: signoff_f11.rst, section
  6, the stages of run F11, ``make signoff SIGNOFF_ARGS=--release`` on a
  clean checkout of commit 12944c4 with HOME unset. Its databases equal
  F10's. SO30 and SO31 failed only lvs, where Magic crashed without HOME,
  release 1.3's part stopped at its start on a signature file that release
  1.2's part refreshed at the same time, and F11 was stopped during SO32
* P24, C18, R16, SO33, E28, SO34, E29, SO35, E30 and SO36: signoff_f11.rst,
  section 6, the stages of run F12, the same command on a clean checkout
  of commit 991638b with HOME set to an empty folder. Every database is
  byte-identical to the working build's (E30 to E25's). SO33 to SO35
  passed; SO36 failed only ``record``, against a row written on E24. SO37
  renewed that row with ``--only ... --record``, and SO38 is release 1.3's
  release run on E30 after it
