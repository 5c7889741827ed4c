===================================================
Run W2: timing correlation and the second layout
===================================================

1 Cause of the setup miss on route R1
=====================================

The flow read +0.291 ns of setup on route R1 with its own extraction, and
the sign-off command read -0.288 ns on the same layout and path (the
steering rotator's CORDIC stage 3, direction register to ``out_x[15]``). The
same path, timed in OpenROAD with the sign-off command's slow-corner SPEF and
the functional SDC, gave -0.2881 ns, so the constraints and the timer agree
and the parasitics differ.

Two differences were found. The platform's RC file writes 2 ohm into the
database for Via1 to Via4, where the kit's technology LEF gives 20 ohm. This
one changes nothing on R1, because every signal via is a LEF via with its
own 20 ohm, and the flow's extraction with the corrected cut layers gave
+0.2906 ns again. The second is the corner scaling. The sign-off command
times the slow corner at maximum RC and the fast one at minimum RC, and its
corner SPEF files carry the extracted capacitance scaled by 1.12 and 0.88
(``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The flow timed both corners
with the nominal capacitance.

::

  Path delay, launch to capture, slow corner     flow       sign-off
  y_negative[0] Q to out_x[15] D (ns)            8.19       8.74
  _116873_ (nand2_1, 98 fF)                      0.790      0.871
  Slack (ns)                                     +0.291     -0.288

2 Fixes
=======

Every stage now gives the wire estimates of the slow and fast corners the
same scale (``set_corner_wire_rc`` in flow/load.tcl), and the flow's
extraction is read into each corner with the scaled capacitance
(``read_corner_spef``). The cut layers take the LEF's resistance. With
these, a timing session on R1 reproduces the sign-off figures (setup
-0.288 ns, hold -0.345 ns at slow in the functional SDC).

The same run brought the other fixes planned after R1.

* The SRAMs' held inputs (BIST port, bit mask, delay select) each get a tie
  cell placed just outside the halo facing the pin (896 ties moved), so
  that their nets stay a few microns long.
* Legalization keeps one free site right of every cell, and global placement
  aims at a density of 0.55 instead of 0.60, to open up the pipeline logic
  where R1 left 36 Metal2 markers at 72% local density.
* Slew and load are repaired with a fifth in hand, and the clock tree stage
  repairs setup with 0.15 ns and hold with 0.05 ns in hand.
* Clock leaf nets longer than 300 um are split (``repair_clock_nets``), for
  the 156.5 ps clock slew that sign-off found on ``u_buffer.col_start``,
  whose leaf net ran 830 um.
* The routing stage checks antennas on the routed wires and repairs them in
  up to three rounds, each followed by a detailed route.
* A new ECO stage repaired the routed database on its own extraction and
  rerouted only the touched nets (section 5).

3 Result
========

W2 ran the flow of these changes from synthesis through routing in
build/w2 (eight threads). Its placement run is P4, its clock tree C2 and its
route R2 in the run table. Placement, clock tree and routing gave the figures
below.

::

  Placement   setup WNS +0.037 ns, 53,040 cells, 773,437 um2
  Clock tree  setup WNS before repair -0.706 ns, after +0.248 ns
              hold WNS +0.050 ns fast, +0.165 ns slow, 282 cells added
              SRAM read slack 0.912 ns, 1,585 clock tree buffers
              56,297 cells, 862,569 um2
  Routing     global route without overflow
              detailed route: 11,193, 2,526, 2,044, 55, 32, 32 and 0 markers
              over seven iterations
              antennas: 181 nets after the first detailed route, 6 after
              one repair round, none after the second
  Elapsed     50 minutes for the routing stage

The detailed router reached zero markers at its sixth iteration, where R1
had stopped at 36, and no antenna violation was left.

4 Failure
=========

The routing stage stopped after writing its database, on a procedure that
was added to flow/load.tcl while the stage was running (``invalid command
name "read_corner_spef"``). OpenROAD had read the older load.tcl but the
newer route.tcl. Make removed the database of the failed target, so W2 has
no routed database and no extracted timing, and the ECO stage was not run
on it. The same scripts, committed, were run again from a clean checkout.

5 Repair after routing
======================

The ECO stage was tried on the database of R1 (run E0, four threads). Its
repair on the extracted parasitics found 3 setup endpoints (mended by 3
resized cells), 44 slew and 32 load violations (29 buffers) and 27 hold
endpoints (27 buffers). The reroute then failed twice. The router stopped on
wires that it could not read back at the off-grid SRAM and port pins
(``DRT-1010 Unsupported non-orthogonal wire``, 20 nets), and once those nets
were rerouted too, it took every net of the design as unrouted and met its
own wires (487,198 markers after the first pass, 248,591 at 60% of the
second with the guides of untouched nets cleared). E0 was stopped there.

The repair was moved into the routing session, after the antenna rounds,
where the router keeps its state. The routed database is saved first
(5_route.odb) and extracted by a separate OpenROAD session, because
extraction in the routing session drops the router's patches ahead of the
reroute. The stage then repairs on that SPEF, legalizes only new and
changed cells, reroutes the touched nets and repeats the antenna rounds.

6 Power grid
============

The kit's DRC on R1 found 436 TopVia1 cuts of 0.42 x 1.26 um (TV1.a) on
every third Metal5 stripe, where the stripe lay over a Metal1 rail
(runs/signoff_r1.rst). The Metal5 stripes now sit 0.79 um above a row edge,
between two rails, with a pitch of 52.92 um (14 rows) and a pair step of
22.68 um (6 rows). A check of the generated grid found none of the 58
stripes over a rail, against 60 of 60 before. Where a stripe crosses the top
edge of a south-row SRAM by 0.19 um, the generator leaves out the Metal4 to
Metal5 vias (PDN-0110, 128 places), and the other stripes over each SRAM
carry its supply.
