==========================================================================
Runs F11 and F12: release 1.3, the ring node's reset mends, make signoff
==========================================================================

1 What was run
==============

Two faults of the ring node stood in releases 1.0, 1.1 and 1.2. A shadow
write beat during a ring reset, or at the two ring edges after its
release, loaded its shadow register, although the node drops such beats,
and a burst start in the three core cycles in which the core still saw a
request that the ring reset had cleared copied the changed value. And the
status read guard used the core-in-reset flag, which ``rst_n`` clears at
any point of the ring period, in logic that decides ``ring_out_ack`` and
all 24 ``ring_out_data`` flops, so a status read at the ring edge where
``rst_n`` falls could be acknowledged with a torn value. Release 1.3 mends
both as a functional ECO on release 1.2's routed layout. This record
covers, in this order:

* The RTL change and the bench (sections 2 and 5).
* The ECO stage and its trials E21 to E25 on this session's working build,
  with the trial sign-off runs SO26 to SO29 (section 3). The working
  build was ``make eco-gds-1.2`` in the working checkout, which rebuilt
  releases 1.0 to 1.2 in 2,057 s with databases byte-identical to run
  F10's (release 1.2 b10396a0...).
* The check of the flag's fan-out and the crossing report (section 4).
* Run F11, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release``
  on a clean clone of commit 12944c4, with an empty build folder and HOME
  unset. It was stopped after two faults of the run itself (section 6).
* Run F12, the same command on a clean clone of commit 991638b, which
  mends the first, with an empty build folder and HOME set to an empty
  folder (sections 6 to 8).

2 The change
============

eco/release-1.3/ring_node_reset.patch changes two lines of
rtl/ddp_ring_node.sv and comments, on release 1.2's patched copy:

* Each shadow clock gate's enable is ``shadow_load[index] & rst_n``, with
  the node's own reset, the signal that already holds ``ring_out_*`` low.
* ``status_ready`` is ``core_running_delayed & (refill_count ==
  REFILL_CYCLES)``. The flag now reaches the guard only through
  ``core_running_delayed``, one ring-clock register. The release timing
  is unchanged, because the register's output already bounded it. A
  status read at the first ring edge after ``rst_n`` falls is acknowledged
  with the counts from before the reset.

The same causes were looked for in the rest of the RTL, by reading it. No
other register loads a port's data while the logic behind the port is in
reset: the writer's unreset address and data registers sit behind the
writer's root clock gate, whose enable the core reset clears, and the
node's other registers have the node's reset. Every other path from one
domain's reset into the other domain's logic starts at a register that a
two-flop synchronizer samples (the commit request and acknowledge, the
busy flag and the Gray counts). No port, ring register or clock gate is
added, and IDENT stays 0xDD0002.
The interface notes (sections 4.1, 4.4 and 5), the specification
(sections 3.3 and 5), the crossing reasons and the constraints' comments
were changed to match.

3 The ECO
=========

eco/ring_node_reset.tcl edits release 1.2's final database by hand:

* An ``sg13g2_and2_1`` before each of the six shadow gates' GATE pins,
  with the old enable on A and the nearest net of the node's reset tree
  with room on B.
* The guard's input moves from the flag to ``core_running_delayed``'s
  output. Release 1.2's ECO had copied the flag's scan bypass into the
  guard's cone, so the stage finds every net whose cone equals the flag's
  at the register's D pin (the original and release 1.2's copy) and moves
  the logic inputs on them (one, ``eco12_40/A``).
* The copy's two cells then drive nothing (``eco12_35``, an inverter, and
  ``eco12_37``, an OAI gate) and are removed.

The other start cells are LOCKED while the new cells are legalized, and
the changed nets are routed again. The stage then extracts the layout for
the hold closure of release 1.2's ECO, routes once more, adds fill and
checks the reset's lead at the new gates.

The trials ran on the working build.

=====  =====================================================================
Run    Result
=====  =====================================================================
E21    Three starts stopped by the stage's own checks, nothing saved: the
       flag's root was traced through buffers only, then not through the
       bypass's inverter, and then no logic input was found on the flag,
       whose only guard input sat on release 1.2's copy
E22    Complete in 264 s: 6 cells added, 19 nets routed again, 0 router
       markers, setup +1.265 ns, hold +0.033 ns, both as release 1.2
E23    E22 with the check of the reset's lead, 283 s
SO26   ``make signoff-1.3`` on E23: routing and drc failed (below)
E24    E23 with a detailed route after the closure's extraction, 334 s
SO27   ``--only frozen,routing`` on E24: both pass, 25 nets rerouted
SO28   ``make signoff-1.3 SIGNOFF_ARGS=--record`` on E24: 31 checks pass,
       ``rebuilt`` fails (no committed views yet), the record row is
       written; the own idle power check failed (below)
E25    E24 with the removal of the copy's two cells, 299 s: 6 cells added,
       2 removed, 21 nets routed again
SO29   ``--only frozen,routing,goals,structure,electrical,slack,lvs,drc,equiv``
       on E25: each passes but goals, where only the three ECO goals had
       figures in a partial run (cells added 6, removed 2, nets rerouted
       28)
=====  =====================================================================

SO26 failed on E23's routing, far from the edits:

::

  FAIL  routing      5 of 9 items passed, 366 s
          fail rules/Metal_Spacing/Metal2: 6 in .../routing/violations.txt
          fail rules/Min_Area/Metal2: 8824 in .../routing/violations.txt
          fail rules/Min_Area/Metal3: 702 in .../routing/violations.txt
          fail rules/Min_Area/Metal4: 233 in .../routing/violations.txt
  FAIL  drc          3 of 5 items passed, 624 s
          fail rule/M2.a: 23 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' ...
          fail rule/M2.b: 25 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...

and counted 38,360 nets rerouted. Release 1.2's layout passed the same
routing check (6 of 6 items, ``--only routing``). The wires of E23's
database held 314,008 entries against 1,633,421 in release 1.2's, and a
net such as ``_000310_`` came out of the DEF as one via stack without the
router's RECT patches. E23's database had kept every entry until the
detailed route (eco13_2_grt.odb), so the extraction of the hold closure,
which runs before fill, had encoded every net's wire again without its
min-area patches. Release 1.2's ECO extracts at the same point, but its
antenna rounds then route again, and the detailed route writes every wire
back whole. In E23 no antenna round ran. The stage now routes once after
the extraction, with the closure's cells or without, and stops if the wire
entries fall below 99% of those after the first route. E24 and E25 held
1,633,801 and 1,633,842 entries before and after.

SO28's own idle power check stopped on ``eco12_net37``, the output of
release 1.2's copy of the flag, which had no load left and so no wire and
no parasitics (IDLE POWER FAIL: 1 driven nets have no parasitics). E25
removes the copy's two cells, and its idle power check passed (7.20%). The
frozen table of signoff/monza_ddp_1_3.toml excepts the two cells, and
``make frozen-check-1.3`` holds the exception list to the ECO's cell
report. It was seen to fail on a copy of the configuration that excepted
only ``eco12_35`` (FROZEN TABLE FAIL: removed [eco12_35 eco12_37],
excepted [eco12_35]).

A ring reset clears the commit request, which opens a shadow gate's load
term through the request register's reset, while the new AND gate shuts
the gate. If the reset reached an AND gate after the cleared request, a
write beat at the ring edge of the assertion could load a shadow register
under a pending request. The stage checks, from the root of the node's
reset tree, the latest fall at each AND gate's B input against the earliest
rise at its A input through the request register's clear arc, with the
extracted parasitics, and stops under a lead of 0.1 ns. E25's report
(eco13_enable_race.txt) gives the leads below, in ns.

======  ========================  ========  ========  ========
Corner  Gate                      B fall    A rise    Lead
======  ========================  ========  ========  ========
slow    ``eco13_shadow_enable0``   2.888     4.079     1.191
slow    ``eco13_shadow_enable4``   1.564     3.594     2.029
slow    ``eco13_shadow_enable5``   1.564     3.567     2.003
fast    ``eco13_shadow_enable0``   1.071     1.475     0.404
fast    ``eco13_shadow_enable4``   0.575     1.315     0.740
fast    ``eco13_shadow_enable5``   0.575     1.306     0.731
======  ========================  ========  ========  ========

The other three gates lead by more (1.182 to 4.027 ns). A write at the
assertion edge without a pending request can still be taken, in part if
the gate's latch is caught, which the specification (section 3.3) states.

The goals of signoff/monza_ddp_1_3.toml come from the edits and the trials:
cells added at most 27 (6 gates and one antenna diode on each of the 21
nets), cells removed at most 4 (the copy's two cells and their diodes),
nets rerouted at most 40 (the 21 nets and the router's neighbours, 7 in
E25).

4 The flag's fan-out and the crossing report
============================================

The sign-off command's crossings check takes ``rst_n`` into the reset
synchronizers and follows the synchronized reset no further. Its report
(crossings/crossings.tsv) was the same 187 lines for release 1.2
(``--only crossings`` on the working build, and SO35) and release 1.3
(SO28, and SO36), and holds these lines for the resets in ``func``:

::

  func  ring_rst_n  asynchronous  u_ring_reset.stage[0]  ring_clk  reset/rst_n
  func  ring_rst_n  asynchronous  u_ring_reset.stage[1]  ring_clk  reset/rst_n
  func  rst_n       asynchronous  u_core_flag.stage[0]   ring_clk  reset/rst_n
  func  rst_n       asynchronous  u_core_flag.stage[1]   ring_clk  reset/rst_n
  func  rst_n       asynchronous  u_core_flag.stage[2]   ring_clk  reset/rst_n
  func  rst_n       asynchronous  u_core_reset.stage[0]  clk       reset/rst_n
  func  rst_n       asynchronous  u_core_reset.stage[1]  clk       reset/rst_n

No line of either report leads from ``rst_n`` into ``ring_out_ack`` or
``ring_out_data``, because the check does not trace the flag's
asynchronous assertion through ``u_core_flag.stage[2]``. The project's own
check does: scripts/check_flag_fanout.tcl follows the flag's output through
logic cells in the final database to the register, latch and gate inputs
that it reaches, and allows only ``core_running_delayed``'s D pin and scan
data inputs. ``make flag-fanout-1.3`` and ``make flag-fanout-fails`` run it
on both releases.

=========  ==============================================================
Release    Inputs that the flag reaches through logic
=========  ==============================================================
1.2        ``core_running_delayed/D``, ``ring_out_write/SCD``, and 25
           more: ``ring_out_ack/D`` and ``ring_out_data[0..23]/D`` (FLAG
           FANOUT FAIL)
1.3        ``core_running_delayed/D`` and ``ring_out_write/SCD`` (FLAG
           FANOUT PASS)
=========  ==============================================================

5 Bench
=======

Release 1.3's bench is a third patch, eco/release-1.3/bench.patch (the
verification notes, section 2, give its runs). The new run
``ring_reset_shadow`` arms the six values of the failing case, places a
20 ns ring reset around a ring edge between 2 ns after one core edge and
0.5 ns before the next, with a write of R0 with bit 23 inverted at that
edge, and offers a burst whose first sample is accepted at the next core
edge, inside the three cycles in which the request synchronizer still
shows the request. Every beam is checked against the model for the armed
set, COMMIT_COUNT must read 1, and the shadow registers must read the
armed set. The run then writes every shadow register at every ring edge of
a ring reset and at the two edges after its release.

On release 1.2's node, planted as fault ``rel13_shadow_load_in_reset``,
the run fails with "shadow register after a write in the ring reset
(offset 3) reads e00000, expected 600000", followed by 4,096 odd-column
beam mismatches. The reads around a core reset now require the read at
the first ring edge after ``rst_n`` falls to be acknowledged with the
count from before the reset. With the old guard put back in a scratch
copy, five runs failed, ``core_reset_commit`` first. A zero-delay
simulation cannot show the torn read of part 2 itself, so section 4 stands
in for it.

6 Sign-off runs
===============

F11 rebuilt releases 1.0, 1.1 and 1.2 byte for byte as F10 had (release
1.0 faecfe31..., 1.1 7c81c1ef..., 1.2 b10396a0...), and then failed in
two ways of its own.

* Release 1.3's part stopped at its start:

  ::

    mv: cannot stat 'build/release-1.2/signatures/src.sig.new': No such file or directory
    make[1]: *** [mk/release_1_2.mk:34: build/release-1.2/signatures/src.sig] Error 1

  Its prerequisites checked release 1.2's sources while release 1.2's own
  checks, started beside it, did the same, and the two makes refreshed the
  same signature file at once. Commit 991638b builds release 1.3's ECO and
  synthesis before release 1.2's part starts, and runs release 1.3's part
  through ``signoff-1.3-run``, which has no file prerequisite.
* The sign-off runs of releases 1.0 and 1.1 (SO30, SO31) passed every
  check but lvs, where Magic's extraction crashed (``error run: magic
  exited with -11: Switching to BOX tool.``; the kernel logged segfaults
  of magicdnull at address 0 in libc). Magic crashes when HOME is unset: a
  two-line script exited with 139 after "Switching to BOX tool." with HOME
  unset, and with 0 with HOME set to an empty folder. The earlier whole
  runs, whose records speak of an empty HOME, passed lvs, so HOME was set
  in them. F11 was the first with HOME unset. make signoff now stops at
  once when HOME is unset.

F11 was stopped during release 1.2's sign-off run (SO32).

F12 ran from 02:50 to 04:06, 4,539 s, on 8 threads with six jobs for
each sign-off run, and make exited with 2. Every database is
byte-identical to the working build's: release 1.0 faecfe31..., 1.1
7c81c1ef..., 1.2 b10396a0... (as F10) and 1.3 bd89b77b... (as E25).
Release 1.0's routing took 1,040 s, release 1.3's ECO stage (E30) 372 s.

=======  =========================  ==============================================================
Run      Configuration              Result
=======  =========================  ==============================================================
SO33     monza_ddp (1.0)            SIGNOFF PASS: 31 passed; not applicable: lock, frozen, levels
SO34     monza_ddp_eco (1.1)        SIGNOFF PASS: 32 passed; not applicable: lock, levels
SO35     monza_ddp_1_2 (1.2)        SIGNOFF PASS: 32 passed; not applicable: lock, levels
SO36     monza_ddp_1_3 (1.3)        SIGNOFF FAIL: 31 passed; failed: record
SO37     monza_ddp_1_3, ``--only``  Record row renewed from E30
SO38     monza_ddp_1_3              SIGNOFF PASS: 32 passed; not applicable: lock, levels (724 s)
=======  =========================  ==============================================================

SO33 to SO36 ran with ``--release``, and ``rebuilt`` passed 3 of 3 in each.
``record`` passed 21 of 21 in SO33 to SO35. In SO36 it failed one item:

::

  FAIL  record       20 of 21 items passed, 0 s
          fail excepted_endpoints: 7497, recorded as 7499 (within 0.02)

Release 1.3's row had been written by SO28 on E24, which still held the
two cells that E25 removes. SO37, ``signoff run signoff/monza_ddp_1_3.toml
--only exceptions,constrained,placement,routing,size --record`` on F12's
layout, renewed the row's figures of those checks: excepted endpoints
7,497, timed endpoints 18,470, cell area 843,320 um2 and wire length
2.38553e6 um (commit 86910cc). SO38 is release 1.3's release run,
``signoff run signoff/monza_ddp_1_3.toml --release``, in F12's clone
brought to that commit, on F12's layout. It passed every check, with
``rebuilt`` 3 of 3 and ``record`` 21 of 21, and its figures equal SO36's
but for the RTL simulation time.

Every project check of the four releases passed in F12: floorplan,
four-state, scan trace, chain file and shift, idle power, clock tree,
views and views check, the port pins of releases 1.1 to 1.3, the frozen
tables of releases 1.2 and 1.3, and the flag's fan-out on release 1.3 and
its failure on release 1.2.

7 Release 1.2 against release 1.3
=================================

The figures of release 1.2 are SO35's and F12's own checks on release
1.2; those of release 1.3 are SO36's and F12's own checks on E30.

====================================  ===================  ===================
Figure                                Release 1.2          Release 1.3
====================================  ===================  ===================
Setup at slow                         +1.264896 ns         +1.264896 ns
Hold at fast                          +0.033113 ns         +0.033113 ns
Port register skew                    0.432 ns             0.432 ns
Power, workload, typical              40.312 mW            40.313 mW
Static IR drop                        0.065%               0.065%
Idle ratio                            7.20%                7.20% (3.010 of
                                                           41.790 mW)
Register skew at slow, clk            0.728 ns             0.728 ns
Register skew at slow, ring_clk       0.105 ns             0.103 ns
Insertion at slow, most               4.198 ns             4.198 ns
Placed cells                          55,270               55,274
Cells added, removed (goal)           476, 293 (600, 397)  6, 2 (27, 4)
Nets rerouted (goal)                  1,193 (1,500)        28 (40)
LVS instances, nets                   207,438, 55,487      207,442, 55,491
Coverage, lines and branches          99.79%, 99.015%      99.79%, 99.015%
Mutants, control                      30 of 30, 19 of 20   30 of 30, 19 of 20
Faults                                11 of 11             12 of 12
Input pins, worst                     13.0 fF, 49.4 um     13.0 fF, 49.4 um
Hold from inputs, without a driver    +0.056 ns            +0.056 ns
====================================  ===================  ===================

Release 1.2's column in F12 equals F10's (runs/signoff_f10.rst). The
ring_clk skew of release 1.3 is 2 ps smaller, and its earliest sink is
another shadow register (``g_shadow[1].value[15]`` against
``g_shadow[4].value[3]``). The ECO changed no clock net, and the cause of
the 2 ps was not traced.

8 Project checks
================

The project's checks on release 1.3 in F12 printed:

::

  FLOORPLAN CHECK PASSED
  FOUR STATE PASS
  SCAN TRACE PASS
  SCAN CHAIN FILE PASS: build/release-1.3/3_2_stitch_scan_chains.txt
  SCAN SHIFT PASS
  IDLE POWER PASS ratio 7.20%
  CLOCK TREE PASS
  PORTS CHECK PASS
  FROZEN TABLE PASS
  FLAG FANOUT PASS: the flag reaches core_running_delayed/D and scan data inputs only
  FLAG FANOUT FAIL: the flag reaches 25 more inputs through logic: u_ring_node.ring_out_ack$_DFF_PN0_/D, ...
  Flag fan-out check rejected release 1.2's layout
  VIEWS CHECK PASS

The port check gave at most 13.0 fF (``smp_first``), first cells and
drivers within 49.4 um (``beam_q[13]``), and hold from every input at fast
of at least +0.056 ns without a driver and +0.061 ns with one.

9 What was not checked, and what is open
========================================

* The kit's extra DRC rules were not run on release 1.3's GDS, as on
  release 1.2's. Both releases' main deck passed in F12.
* A write beat at the ring edge at which ``ring_rst_n`` falls, with no
  commit pending, can still load a shadow register in part. ARM needs six
  new writes after a ring reset, so such a value is never committed.
* IDENT is 0xDD0002 in releases 1.2 and 1.3, so a controller cannot tell
  them apart by it.
* Release 1.3's record row in runs/signoff.csv was written by SO28 on
  E24, two cells before E25, and F12's record check compared against it.
  The rows of releases 1.0 to 1.2 are F5's and F7's, as in F10.
* The torn status read cannot be shown in a zero-delay simulation. The
  fan-out check of section 4 shows the structure that prevents it.
* Each core reset beside a read train falls 8 to 18 ns before the ring
  edge of its first read (verification notes, section 6).

10 Picture
==========

runs/monza_ddp_1_3_cells.png is drawn by ``make picture-1.3`` on E25's
layout, whose cells F12 rebuilt: the six AND gates, between x 1,920 and
2,106 um and y 190 and 298 um, beside the ring node's shadow gates.
