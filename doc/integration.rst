=========================
Monza-DDP integration
=========================

1 Block
=======

``monza_ddp`` is a flat hard block of 2313.12 x 1542.24 um on the IHP SG13G2
kit. It runs from one supply (VDD, VSS), has its signal pins on the west,
east and south edges, and uses the routing layers Metal1 to TopMetal1.
TopMetal2 over the block is left to the chip's power grid. The block takes
samples from the deramp front end on its west edge, sends beams to the
range-FFT block from its east edge, and is set up by the payload controller
over the register ring on its south edge.

Every figure in this document names the run that measured it.

Four releases stand. **Release 1.3**, commit 991638b, is the one to
integrate; it is described at the end of this section. **Release 1.2**,
commit 59ff45e, is described below it. **Release 1.1**, commit 4e785c9, is release 1.0's routed layout with one buffer added beside each of the three input
pins whose first cell lay far inside the block (section 3.3), made by a
scripted ECO on release 1.0's final database (``make eco``, eco/ and
mk/eco.mk). The ECO moved, removed or resized no cell of release 1.0 but
seven fill cells, which made room for the buffers, and routed again only
the six nets that the buffers split. Release 1.1's
whole run is F6, ``make signoff`` on a clean checkout of commit 84f97fd,
which rebuilt release 1.0, ran the ECO, and in which the sign-off command
passed both releases and every project check passed (runs/signoff_f6.rst).
Commit 84f97fd is release 1.1 with run records, documents and a longer
time-out guard in the idle power check; no design file, flow script,
constraint, configuration or view differs. The first whole run, F5, on
release 1.1's own commit, passed the sign-off command as well, but its idle
power check stopped at the old 900 s guard on a loaded machine
(runs/signoff_f5.rst, section 4).

**Release 1.0** is commit 93165e0, whose layout the frozen flow still
builds (``make gds``, into build/monza_ddp). Its figures come from run F3,
the layout in which each SRAM's 32 capture registers sit beside its data
pins. F3 was routed in a working build, and its views were written by
``make views`` at commit 93165e0. Release 1.0's release run F4 rebuilt the
block from a clean checkout. F4's final database is byte-identical to F3's,
its GDS differs only in time stamps, and all its sign-off figures equal
those of F3's sign-off run. F5 rebuilt the same release 1.0 database again
and its sign-off figures are F4's. F6 rebuilt a layout with the same cells,
connections and placement, but synthesis numbered eight interchangeable
buffers in another order, so the nets came in another order and the routing
moved a little: 1.8 um of wire, and at most 0.2 ps of timing
(runs/signoff_f6.rst, section 2).

**Release 1.2** adds the ring register SATURATION_COUNT at offset 0xD and
sets IDENT to 0xDD0002 (specification, section 3.4). It is a functional ECO
on release 1.1's routed layout (``make eco-1.2``, eco/saturation_count.tcl
and mk/release_1_2.mk). The RTL change is a patch that make applies to a
copy of the frozen sources, and the copy is synthesized with the frozen
settings. The ECO copies the fan-in cones of the changed and new registers
from that netlist into release 1.1's final database and removes the old
gates that are left without a load. It places the new cells in free sites
with every other cell fixed, stitches the new flops into the scan chains
and routes the changed nets again. Its sign-off configuration is
signoff/monza_ddp_1_2.toml, and ``make signoff`` runs it beside those of
releases 1.0 and 1.1. Release 1.2's whole run is F10, recorded in
runs/signoff_f10.rst: ``make signoff`` with the release bars on a clean
checkout, which rebuilt all three releases from synthesis on. It passed: all three configurations printed SIGNOFF PASS with
``--release``, ``rebuilt`` and ``record`` among their checks, and every
project check passed.
The changes that release 1.2 makes for the chip are listed below.

=================  ==========================================================  =======
Item               Release 1.2                                                 Section
=================  ==========================================================  =======
IDENT              0xDD0002, against 0xDD0001 in releases 1.0 and 1.1
Register map       SATURATION_COUNT at offset 0xD, 8 bits, read-only, a
                   status register. Reads and writes of 0xD are refused in
                   releases 1.0 and 1.1, and writes in release 1.2.
Status reads       0xD follows the rules of 0x7 to 0xA, and the core reset     5.2
                   clears the count
Views              Release 1.2's LEF and slow and fast Liberty in views/,      2.1
                   release 1.1's moved to views/release-1.1/, release 1.0's
                   in views/release-1.0/
Scan chain file    The four chains grow by the new flops                       7.2
Ports and outline  Unchanged: the same pins, pin order, pin shapes and         3.1
                   outline as release 1.1
=================  ==========================================================  =======

The register map and the count's rules are given in the interface document
(Monza-DDP interface, sections 4.2, 4.4 and 4.6).

**Release 1.3** mends two faults of the ring node, which releases 1.0,
1.1 and 1.2 carry:

* A shadow write beat during a ring reset, or at the two ring edges after
  its release, loads its shadow register, although the node drops the
  beat. A ring reset clears the commit request, but the core sees the
  request for up to three more core cycles, so a burst start in that time
  copies the changed value and runs the whole burst with a coefficient
  that the controller never armed, while COMMIT_COUNT counts the commit.
  A chip with one of these releases avoids it by sending no shadow write
  while ``ring_rst_n`` is low and in the two ring cycles after it rises.
* The status read guard uses the core-in-reset flag, which ``rst_n``
  clears at any point of the ring period, in logic that decides
  ``ring_out_ack`` and all 24 ``ring_out_data`` flops. A status read at
  the ring edge where ``rst_n`` falls can therefore be acknowledged with
  data bits partly from the count and partly from the beat. A chip with
  one of these releases avoids it by reading no status register around
  the assertion of ``rst_n``.

In release 1.3 the shadow clock gates open only while the node is out of
reset, and the node reads the flag only through one ring-clock register
(Monza-DDP specification, sections 3.3 and 5). It is a functional ECO on
release 1.2's routed layout (``make eco-1.3``, eco/ring_node_reset.tcl and
mk/release_1_3.mk): six AND gates before the shadow gates' enables, one
gate input moved to the register's output, and the two cells of release
1.2's copy of the flag's scan bypass removed, which then had no load. The
RTL and bench changes are patches that make applies after release 1.2's,
and the patched copy is synthesized for the equivalence check only. Its
sign-off configuration is signoff/monza_ddp_1_3.toml, and ``make signoff``
runs it beside those of releases 1.0 to 1.2. Release 1.3's whole run is
F12, recorded in runs/signoff_f11.rst: ``make signoff`` with the release
bars on a clean checkout of 991638b, which rebuilt all four releases from
synthesis on. The sign-off command passed releases 1.0 to 1.2 there, and
failed release 1.3 only in ``record``, against a row written on a trial
layout. With the row renewed from F12's layout, release 1.3's release run
SO38 on that layout passed, and every project check of the four releases
passed in F12. The changes that release 1.3 makes for the chip
are listed below.

=================  ==========================================================  =======
Item               Release 1.3                                                 Section
=================  ==========================================================  =======
Shadow writes      Dropped during a ring reset and at the two ring edges
                   after its release, as the interface notes give. A write
                   at the edge of the assertion, with no commit pending, can
                   still be taken, in part if the gate's latch is caught
Status reads       A status read at the first ring edge after ``rst_n``        5.2
                   falls is acknowledged with the counts from before the
                   reset, and refused from the second
IDENT              0xDD0002, as in release 1.2
Views              Release 1.3's LEF and slow and fast Liberty in views/,      2.1
                   release 1.2's moved to views/release-1.2/. The LEF is
                   identical to release 1.2's
Scan chain file    Release 1.2's: the ECO adds no flop                         7.2
Ports and outline  Unchanged: the same pins, pin order, pin shapes and         3.1
                   outline as releases 1.1 and 1.2
=================  ==========================================================  =======

Sections 3.3 and 9 give release 1.1's figures, from F5; F6 repeated them
(runs/signoff_f6.rst, sections 3 and 4). Elsewhere a figure
is release 1.0's (F3, or F2 where it says so) and holds for release 1.1
too, but for the differences that the list below gives from F5. A figure
that F3 did not measure is taken from run F2 and names it.

* Three more cells (``eco_port_buf_*``, section 3.3) and three more nets:
  55,096 standard cells without fill, and in LVS 207,844 instances (7
  fill cells out and 5 in) and 55,310 nets (F5).
* The pin capacitances and the port hold and setup slacks of
  ``smp_first``, ``smp_valid`` and ``ring_in_addr[2]`` (section 3.3). The
  worst path from a port is now the one from ``smp_first``, with
  +1.407 ns at slow in the ECO stage's report.
* The timing models' session slacks of section 2.2, as the second table
  there gives.
* Power, IR drop, idle ratio and clock tree figures as the release 1.1
  column of runs/signoff_f5.rst gives them; each lies within 0.1% of
  release 1.0's.

The figures of release 1.2's layout, views and own checks are given in
runs/signoff_f10.rst, and those of release 1.3 in runs/signoff_f11.rst.
No figure of this document is taken from them but where a release 1.3
figure names F12.

The table lists the runs behind the block and its releases.

=====================================  =============================================  ==================
Item                                   Value                                          Run
=====================================  =============================================  ==================
Release 1.0 layout                     Routing stage R7 on the clock tree C9          F3
Release 1.0 views                      ``make views``, commit 93165e0                 F3
Release 1.0 sign-off, design's run     SIGNOFF PASS, 32 checks                        F3
Release 1.0, ``make signoff``          SIGNOFF PASS, 31 checks                        F4 (SO6), 93165e0
Release 1.0, release run               ``signoff run ... --release``, SIGNOFF PASS    F4 (SO7)
Kit's extra DRC rules, own run         0 markers of 862 rules, 5,383 s                F3
Release 1.1 extra DRC rules, own run   0 markers of 862 rules, 6,965 s                E3
Both releases' extra DRC rules         0 markers of 862 rules each, 4,825 s, 4,854 s  F6
Release 1.1 layout                     ECO stage E4 on release 1.0's database         F5
Release 1.1 views                      ``make views-release-eco``, LEF and Liberty    E3, 272febd
Release 1.1 and 1.0, ``make signoff``  SIGNOFF PASS for both configurations           F5 (SO10, SO11), 4e785c9
Release 1.1, release run               ``signoff run ... --release``, SIGNOFF PASS    F5 (SO12)
Release 1.1 and 1.0, ``make signoff``  SIGNOFF PASS for both, every own check passes  F6 (SO13, SO14), 84f97fd
Release 1.1 and 1.0, release runs      ``signoff run ... --release``, SIGNOFF PASS    F6 (SO15, SO16)
Release 1.2 layout                     ``make eco-1.2`` on release 1.1's database     F10, runs/signoff_f10.rst
All three releases' views              Written from the repeatable build              V3, 59ff45e
All three releases, ``make signoff``   Release bars, own checks of each               F10, runs/signoff_f10.rst
Release 1.3 layout                     ``make eco-1.3`` on release 1.2's database     F12, runs/signoff_f11.rst
Release 1.3 views                      ``make views-release-1.3``, LEF and Liberty    E25, 12944c4
All four releases, ``make signoff``    Release bars, own checks of each               F12, runs/signoff_f11.rst
=====================================  =============================================  ==================

The die and core outline has been fixed in the flow's settings since the RTL
freeze (``FLOORPLAN_DIE_SIZE`` and ``FLOORPLAN_CORE_OFFSET``), so a later
netlist change moves the starting utilization and never the outline. The
floorplan check of F3 held the die to 2313.12 x 1542.24 um and the core to
10.08 um and 11.34 um inside it, at 53.00% starting utilization.

2 Views
=======

2.1 Files
---------

``make views`` writes the views below into build/monza_ddp/views for release
1.0, ``make views-eco`` into build/monza_ddp_eco/views for release 1.1, and
``make views-1.2`` into build/release-1.2/views for release 1.2 and ``make
views-1.3`` into build/release-1.3/views for release 1.3. Each
folder's README.txt names the database, the GDS and the commit that
they were written from, and the reference pins of the hand-off
constraints.

=============================  ===========================================================
File                           Contents
=============================  ===========================================================
``monza_ddp.lef``              Abstract, pins and obstructions (``write_abstract_lef
                               -bloat_occupied_layers``)
``monza_ddp_slow.lib``         Timing model at the slow corner (1.08 V, 125 C)
``monza_ddp_fast.lib``         Timing model at the fast corner (1.32 V, -40 C)
``monza_ddp.v``                Scan-inserted netlist without fill cells
``monza_ddp.pg.v``             The same netlist with supply ports and connections
``monza_ddp.spef``             Parasitics of the final layout, as extracted
``monza_ddp_slow.spef``        The same parasitics, wire capacitance x 1.12 (slow corner)
``monza_ddp_fast.spef``        The same parasitics, wire capacitance x 0.88 (fast corner)
``monza_ddp_func.sdc``         Functional mode constraints, standalone
``monza_ddp_shift.sdc``        Scan shift mode constraints, standalone
``monza_ddp_scan_chains.txt``  Scan chains in shift order, lockup latches and shift pin
                               values, written by the stitch stage (section 7.2)
``monza_ddp.gds``              Layout, a copy of the final GDS
``README.txt``                 Origin of the files and the reference pins
=============================  ===========================================================

The abstract and the two timing models are also committed at the root of
the repository, where the chip can take them without a build. Release
1.3's stand in views/, release 1.2's in views/release-1.2/, release 1.1's
in views/release-1.1/ and release 1.0's in views/release-1.0/. ``make
views-release-1.3``, ``make views-release-1.2``, ``make
views-release-eco`` and ``make views-release-1.0`` copy them there from a
views folder whose README.txt names a clean commit, and each folder's
README.rst names that commit. The sign-off check ``rebuilt`` of each
release's configuration holds its files equal to the views of its own
build, with Liberty figures within 1% or 0.5 ps.
Release 1.3's files were written from the ECO stage E25 of the working
build at commit 2e0acdc (runs/signoff_f11.rst, section 3), whose layout
F12 rebuilt. The other three releases' files were written from run V3's
layouts (commit 59ff45e, runs/signoff_f10.rst, section 3), the first
build on a synthesis netlist in canonical order, which ``make signoff``
repeats. Release 1.0's files had been F3's (commit 93165e0) and release
1.1's E3's (272febd), both on a synthesis netlist whose buffer names came
in another order. A rebuild routes such a netlist a little differently,
and the timing models of those two releases then lay outside the
``rebuilt`` tolerance in up to 146 entries, most of them the ring
inputs' constraints (``ring_in_valid`` setup at slow 0.245 against 0.224
ns in run V1). The LEF files of all three releases are unchanged and
identical. A chip that took release 1.0's or 1.1's views from the
earlier commits holds a layout that can no longer be rebuilt byte for
byte; releases 1.2 and 1.3 supersede both.

In releases 1.2 and 1.3 the ECO writes the scan chain file beside its
final database (build/release-1.2/3_2_stitch_scan_chains.txt and
build/release-1.3/3_2_stitch_scan_chains.txt, which is release 1.2's
file), and the views targets copy it into the views as for the other
releases.

2.2 How they are built
----------------------

``make views`` reads the final database (build/monza_ddp/6_final.odb) and
GDS and never starts routing or streaming. ``VIEWS_DATABASE`` and
``VIEWS_GDS`` point it at other files. It runs five OpenROAD sessions.

=========  =================================================================
Session    Writes
=========  =================================================================
layout     Abstract, both netlists, SPEF and its two corner copies
func       Functional mode hand-off constraints
shift      Scan shift mode hand-off constraints
slow       Timing model at the slow corner
fast       Timing model at the fast corner
=========  =================================================================

The SPEF is extracted with the platform's rules and the technology LEF's via
resistances. Its corner copies scale the wire capacitance by 1.12 at slow
and 0.88 at fast, as sign-off does, so a chip that times the block from its
netlist should read the corner copies. Each timing model is written with
only its own corner's Liberty loaded, because a second corner in the same
session leaks its clock-to-output delays into the model.

``make views-check`` holds the views to the database and to each other. It
then reads the netlist, the corner SPEF, the kit's and the SRAM's Liberty
and the two hand-off constraints into OpenSTA alone, without the sign-off
command's helper, and times both modes at the slow and fast corners. It
fails on a command outside SDC, on any warning of the timer (a pin not
found, for example), and on a worst setup or hold slack more than 25 ps from
that of the sign-off command on the same layout. The 25 ps cover the offset
of the reference register from the mean clock arrival (section 2.3), which
was 18 ps at most on F2's layout, because the netlist, the parasitics and
every other constraint are those of sign-off. ``make signoff`` writes the
views before the sign-off command, which holds the release views to them,
and runs ``make views-check`` after it, because the check compares the
views with the command's figures.

The timing models hold the functional mode, with ``scan_mode`` and
``scan_en`` low, so these two pins and ``scan_in`` have no arcs in them. The
resets have setup arcs from their one-period bound and no hold arcs. The
supplies appear as plain input pins. Scan shift timing must therefore be
taken from the netlist, the corner SPEF and the shift constraints. The
models were written from the functional constraints without
``set_driving_cell``, and the sessions that wrote them report the slacks
below for each release (releases 1.0 to 1.2 in run V3 and release 1.3 in
E25, whose views are committed).

========  =========  ====================  ====================
Release   Corner     Worst setup slack     Worst hold slack
========  =========  ====================  ====================
1.0       slow       +1.265 ns             +0.100 ns
1.0       fast       +3.949 ns             +0.011 ns
1.1       slow       +1.265 ns             +0.253 ns
1.1       fast       +3.892 ns             +0.049 ns
1.2       slow       +1.265 ns             +0.238 ns
1.2       fast       +3.897 ns             +0.049 ns
1.3       slow       +1.265 ns             +0.237 ns
1.3       fast       +3.896 ns             +0.049 ns
========  =========  ====================  ====================

In release 1.0 the fast hold slack lies below that of sign-off because
the inputs have no driving cell here, and its path starts at
``smp_valid``. In releases 1.1 to 1.3 the buffer beside that pin lifts
the path (section 3.3).

2.3 Reference pins
------------------

The project's constraints (constraints/monza_ddp_func.sdc and
constraints/monza_ddp_shift.sdc) place each port budget against the mean
clock arrival at the block's registers through ``at_mean_arrival``, which
the sign-off command's SDC library provides. The hand-off constraints are
plain SDC with no ``source`` command. Each port budget in them counts from
the clock pin of one register, given with ``-reference_pin``, which is the
register of its clock nearest the mean arrival at the slow, typical and
fast corners together. The pins are the same in both modes, and those
of the committed views (run V3, and E25 for release 1.3) are given below.

============  ================================  ===============================================================
Clock         Releases                          Reference pin
============  ================================  ===============================================================
``clk``       1.0 to 1.3                        ``u_rotator.cordic[5].iteration_pair.out_y[7]$_DFF_P_/CLK``
``ring_clk``  1.0 and 1.1                       ``u_ring_node.g_shadow[2].value[4]$_DFF_P_/CLK``
``ring_clk``  1.2                               ``u_ring_node.g_counter_sync[15].u_sync.first_stage$_DFF_PN0_/CLK``
``ring_clk``  1.3                               ``u_ring_node.counter_settled[8]$_DFF_PN0_/CLK``
============  ================================  ===============================================================

In F10's views checks these pins arrive within 7.0 ps of the sign-off
command's mean at the slow and fast corners (clk at 3.757 ns at slow),
and the bare timing of both modes gives the worst setup and hold slacks
of sign-off within 8.0 ps.

Sign-off picks the register nearest the mean at each corner on its own, so a
port path in the hand-off constraints can differ from sign-off by the
reference register's offset from that corner's mean. The hand-off
constraints also hold propagated clocks, the 5% early and late derates and
on-chip variation. A timer must have its recovery, removal and clock gating
checks enabled to time what sign-off times.

3 Pins
======

3.1 Placement
-------------

The 168 signal pins stand on three edges, and the north edge has none.
Every pin is a rectangle of 0.20 um by 0.72 um at the die edge, on Metal3 on
the west and east edges and on Metal2 on the south edge. The table gives
the pin centres from the LEF of F3, in their order along each edge (south
to north, and west to east).

========================  =====  ======  =======  ======================  ==========
Ports                     Pins   Edge    Layer    Centres (um)            Pitch (um)
========================  =====  ======  =======  ======================  ==========
``smp_first``             1      West    Metal3   y 732.90                1.68
``smp_i``                 16     West    Metal3   y 734.58 to 759.78      1.68
``smp_q``                 16     West    Metal3   y 761.46 to 786.66      1.68
``smp_ready``             1      West    Metal3   y 788.34                1.68
``smp_valid``             1      West    Metal3   y 790.02                1.68
``beam_i``                16     East    Metal3   y 774.90 to 800.10      1.68
``beam_index``            6      East    Metal3   y 801.78 to 810.18      1.68
``beam_meta_column``      7      East    Metal3   y 811.86 to 821.94      1.68
``beam_meta_first``       1      East    Metal3   y 823.62                1.68
``beam_meta_last``        1      East    Metal3   y 825.30                1.68
``beam_meta_valid``       1      East    Metal3   y 826.98                1.68
``beam_q``                16     East    Metal3   y 828.66 to 853.86      1.68
``beam_valid``            1      East    Metal3   y 855.54                1.68
``clk``                   1      South   Metal2   x 1758.24               1.92
``rst_n``                 1      South   Metal2   x 1760.16               1.92
``scan_en``               1      South   Metal2   x 1762.08               1.92
``scan_mode``             1      South   Metal2   x 1764.00               1.92
``scan_in``               4      South   Metal2   x 1765.92 to 1771.68    1.92
``scan_out``              4      South   Metal2   x 1773.60 to 1779.36    1.92
``ring_clk``              1      South   Metal2   x 1781.28               1.92
``ring_rst_n``            1      South   Metal2   x 1783.20               1.92
``ring_in_ack``           1      South   Metal2   x 1785.12               1.92
``ring_in_addr``          8      South   Metal2   x 1787.04 to 1800.48    1.92
``ring_in_data``          24     South   Metal2   x 1802.40 to 1846.56    1.92
``ring_in_valid``         1      South   Metal2   x 1848.48               1.92
``ring_in_write``         1      South   Metal2   x 1850.40               1.92
``ring_out_ack``          1      South   Metal2   x 1852.32               1.92
``ring_out_addr``         8      South   Metal2   x 1854.24 to 1867.68    1.92
``ring_out_data``         24     South   Metal2   x 1869.60 to 1913.76    1.92
``ring_out_valid``        1      South   Metal2   x 1915.68               1.92
``ring_out_write``        1      South   Metal2   x 1917.60               1.92
========================  =====  ======  =======  ======================  ==========

Every bus starts with bit 0. The supply pins are given in section 4.

Release 1.2 changes no port. Its pins, their order along each edge, their
shapes and the outline are those of release 1.1, so the table above holds
for it too.

3.2 Port budgets
----------------

Each budget is the part of the clock period that the block leaves to the
chip. An input budget is the time from the clock edge, as it arrives at the
reference register of its clock (section 2.3), to the data at the pin. An
output budget is the time that the chip needs after the pin, including the
setup of the register that captures it. The block keeps the rest of the
period, less the 0.29 ns setup uncertainty. The table gives both parts in
the functional mode, as the hand-off constraints of F3 hold them. The
minimum budget of every port is 0 ns, so an input must not change before
the clock edge reaches the reference register, and an output of the block
does not change before that edge either.

======================================  ============  ====  ==========  ===========  ===============================
Ports                                   Clock         Dir   Chip        Block        Neighbour
======================================  ============  ====  ==========  ===========  ===============================
``smp_valid``, ``smp_first``            ``clk``       in    3.9 ns      5.52 ns      Deramp front end, adjacent
``smp_i``, ``smp_q``                    ``clk``       in    3.9 ns      5.52 ns      Deramp front end, adjacent
``smp_ready``                           ``clk``       out   3.9 ns      5.52 ns      Deramp front end, adjacent
``beam_*``                              ``clk``       out   4.9 ns      4.52 ns      Range-FFT block, across the die
``ring_in_*``                           ``ring_clk``  in    18.0 ns     21.71 ns     Register ring
``ring_out_*``                          ``ring_clk``  out   18.0 ns     21.71 ns     Register ring
``scan_in``                             ``clk``       in    3.9 ns      5.52 ns      Chip test logic
``scan_out``                            ``clk``       out   3.9 ns      5.52 ns      Chip test logic
======================================  ============  ====  ==========  ===========  ===============================

In the shift mode every port of both clocks has a budget of 16.0 ns (40% of
the 40 ns shift period) on the chip's side. ``rst_n`` and ``ring_rst_n``
have no budget. Their assertion is bounded inside the block by one core
period (9.71 ns, and 40 ns in the shift mode) from the pin to every flop,
and their release is timed at the reset synchronizers. The chip's path to
these two pins is not timed by the block. ``scan_mode`` and ``scan_en`` are
static within a mode.

In F3 the worst setup path of the block lies inside the FFT
(``u_fft.pair2_twiddle``), with +1.243 ns at slow. The worst path from a
port starts at ``smp_first`` and ends at ``u_writer.position[12]``, with
+1.334 ns at slow in the routing stage's report, and it is the worst path of
all at the typical and fast corners. The output nearest to its hold budget
is ``beam_meta_valid``, with +0.109 ns at fast, and the output nearest to
its setup budget is ``beam_meta_last``, with +3.118 ns at slow. In release
1.1 the path from ``smp_first`` keeps +1.407 ns at slow in the ECO stage's
report, with the buffer beside the pin (section 3.3), and the worst path of
the block is unchanged.

3.3 Drivers and loads
---------------------

Sign-off drives every input from an ``sg13g2_buf_4`` and loads every output
with 10 fF, and the hand-off constraints carry both. A weaker driver or a
larger load is outside what was signed off, and the chip must time it with
the timing models.

In release 1.1 each input pin other than ``clk`` and ``ring_clk`` meets one
cell input, a buffer or a delay cell, within 50 um of the pin, with no
logic between, and each output pin is driven by a buffer within 50 um of
it. ``make check-ports`` measures this on the final database, with the pin
capacitance from the slow timing model and hold from every input at fast,
and F5's own check printed::

  PASS  input pin capacitance <= 20 fF           77 inputs, worst smp_first 13.0 fF
  PASS  first cell <= 50 um from pin             77 inputs and 89 outputs, worst beam_q[13] 49.4 um
  PASS  hold_func_driven from inputs >= 0        worst 0.072 ns
  PASS  hold_func_ideal from inputs >= 0         worst 0.064 ns
  PASS  hold_shift_driven from inputs >= 0       worst 0.072 ns
  PASS  hold_shift_ideal from inputs >= 0        worst 0.064 ns

``make check-ports-1.2`` measures release 1.2 in the same way, and its
figures are given in runs/signoff_f7.rst. The same check rejects release
1.0 (``make check-ports-fails``). The delay cells
(``sg13g2_dlygate4sd3_1``) were added by hold repair on ``smp_i``,
``smp_q`` and ``scan_in[3]`` in release 1.0. The pin capacitances of the
slow model include the wire inside the block, and are given below (F5).

============================================  ====================
Ports                                         Capacitance, slow
============================================  ====================
``clk``, ``ring_clk``                         29.8 fF, 28.6 fF
Other inputs                                  3.2 to 8.3 fF
``smp_first``, ``smp_valid``                  13.0 fF, 11.1 fF
``ring_in_addr[2]``                           6.5 fF
Outputs, seen from the pin                    1.5 to 7.0 fF
============================================  ====================

In release 1.0, ``smp_first``, ``smp_valid`` and ``ring_in_addr[2]`` ran far
into the block before their first cell, and loaded the chip with the
block's own wire. Release 1.1's ECO put a buffer in the free sites nearest
each of these pins and gave it every load that the pin had. The table
compares the two releases; hold is the worst at fast over ``func`` and
``shift``, with the sign-off driver and without any driving cell, and
setup the worst path from the port at slow, all from each release's
hand-off views and constraints in a bare timer: release 1.1 by ``make
check-ports`` in F5, release 1.0 by ``make check-ports-fails`` on F3's
layout, which F4 and F5 rebuilt byte for byte.

===================  =========================  =================  ===============  ===============  ==============
Port                 First cell                 Pin cap., slow     Hold, driven     Hold, no driver  Setup, slow
===================  =========================  =================  ===============  ===============  ==============
``smp_first``        1.0: 1,228.0 um, buf_8     203.4 fF           +0.114 ns        +0.046 ns        +1.334 ns
                     1.1: 39.7 um, buf_8        13.0 fF            +0.089 ns        +0.078 ns        +1.407 ns
``smp_valid``        1.0: 792.8 um, buf_16      88.3 fF            +0.043 ns        +0.006 ns        +1.746 ns
                     1.1: 28.5 um, buf_8        11.1 fF            +0.072 ns        +0.064 ns        +1.719 ns
``ring_in_addr[2]``  1.0: 292.3 um, buf_1       56.0 fF            +0.192 ns        +0.168 ns        +16.234 ns
                     1.1: 25.4 um, buf_4        6.5 fF             +0.234 ns        +0.229 ns        +16.103 ns
===================  =========================  =================  ===============  ===============  ==============

The distance is from the pin's centre to the first cell's input pin
(Manhattan). The antenna diodes that release 1.0 had beside the far
buffers of ``smp_first`` and ``ring_in_addr[2]`` stay there, on the nets
that the new buffers drive. A driver much faster than an
``sg13g2_buf_4`` still erodes hold at the inputs, but every input keeps at
least +0.064 ns at fast without a driving cell, against +0.006 ns in
release 1.0. The pin capacitance of ``smp_first`` and ``smp_valid`` is the
buffer's input (8.0 fF) and the 40 um and 29 um of wire to it.

4 Power
=======

4.1 Supply pins and grid
------------------------

The block's supply pins are its vertical TopMetal1 stripes. Both nets use
2.20 um stripes at a pitch of 75.60 um, with VSS and VDD stripes 37.80 um
apart. The table gives them as the LEF of F3 has them.

=====  =======  =========  =================================  ====================
Net    Stripes  Layer      Left edges (um)                    Extent upright (um)
=====  =======  =========  =================================  ====================
VSS    31       TopMetal1  x 22.58, then every 75.60          11.12 to 1531.12
VDD    30       TopMetal1  x 60.38, then every 75.60          11.12 to 1531.12
=====  =======  =========  =================================  ====================

The eight easternmost VSS stripes (x 1761.38 to 2290.58) reach from 10.71 to
1531.53 um. Inside the block the stripes feed Metal1 rails and horizontal
Metal5 stripes, which also cross the SRAMs' Metal4 supply pins. The SRAM
array and periphery supplies are both on VDD.

The chip's grid runs on TopMetal2 over the block and must meet every
TopMetal1 stripe of both nets with TopVia2 along its length. The block has
no shape on TopMetal2.

4.2 Current
-----------

The sign-off command's power check gives 40.15 mW on the workload at the
typical corner (1.20 V) in F3. The chip's grid must therefore carry
I = P / V = 40.15 mW / 1.20 V = 33.5 mA into VDD and out of VSS, about
1.1 mA per stripe on average. The busy part of the same workload, as the
idle power check measures it (F3, typical), draws 41.613 mW in the standard
cells and 3.903 mW in the SRAMs, 45.52 mW or 37.9 mA. Both figures leave out
glitch power, and neither is measured at the fast corner.

4.3 IR drop
-----------

The static drop was measured by the sign-off command's ir check in F3, at
the workload power above. The configuration names no supply sources, so
each net is fed over all its block pins on their highest layer, with the
ideal supply on the whole length of every TopMetal1 stripe. The drop in the
chip's grid, from the pads to the stripes, adds to the figures below. The
last column is the block's share of the specification's 3% limit (36 mV at
1.20 V).

=====  =========  ========  =====================================  ==================
Net    Drop       Drop      Worst instance, location (um)          Share of the limit
=====  =========  ========  =====================================  ==================
VDD    0.781 mV   0.065%    ``scan_output2``, (1790.0, 14.8)       2.2%
VSS    0.694 mV   0.058%    ``delaybuf_34_clk``, (1088.4, 472.1)   1.9%
=====  =========  ========  =====================================  ==================

The chip keeps 35.2 mV on VDD and 35.3 mV on VSS for its own levels. No
dynamic drop was analysed.

5 Clocks and resets
===================

5.1 Clocks
----------

``clk`` runs at 103 MHz (9.71 ns) and ``ring_clk`` at 25 MHz. In the
functional mode the two have no phase relation, and the block bounds every
crossing between them. In the shift mode both must run at 25 MHz and in
phase, because scan chain 3 passes from one to the other through lockup
latches (section 7.2) and its paths are timed as ordinary paths.

The insertion delays below count from the clock port to the clock pins of
registers and SRAMs, as the late arrival of the rising edge with the
constraints' 5% derate. They come from ``make clock-tree`` on the final
layout of F3. Skew is the spread over the register sinks of one clock. The
specification's budgets at slow are 0.971 ns of skew and 4.855 ns of
insertion.

============  ======  ===================  ===================  ==========
Clock         Corner  Registers            SRAM clock pins      Skew
============  ======  ===================  ===================  ==========
``clk``       slow    3.462 to 4.198 ns    2.332 to 2.868 ns    0.736 ns
``clk``       fast    1.501 to 1.847 ns    1.006 to 1.212 ns    0.346 ns
``ring_clk``  slow    0.983 to 1.087 ns    none                 0.103 ns
``ring_clk``  fast    0.417 to 0.466 ns    none                 0.049 ns
============  ======  ===================  ===================  ==========

The earliest ``clk`` register at slow is ``u_buffer.col_start``, and the
latest is in the slant-range corrector's first CORDIC stage. The clock tree's leaf
lift moves early register clock pins behind a buffer of their own, on leaf
nets that drive only registers and, since F3, on leaf nets that also drive
tree buffers. The capture registers' branch is clocked later than in F2, so
the ``clk`` skew at slow rose from F2's 0.652 ns.

The sign-off command counts the port budgets from the mean arrival at the
registers, which it measured in F3 as below, and the reference pins of the
hand-off constraints (section 2.3) arrive within 1.5 ps of it. The chip's
clock tree should take these as the delay behind each clock pin, to balance
the block against the registers that it talks to. The port registers of
``clk`` lie within 0.431 ns of the mean at slow, against the specification's
0.5 ns, and those of ``ring_clk`` within 0.070 ns.

============  ========  ========  ========
Clock         Slow      Typical   Fast
============  ========  ========  ========
``clk``       3.745 ns  2.390 ns  1.652 ns
``ring_clk``  0.964 ns  0.611 ns  0.413 ns
============  ========  ========  ========

5.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are asserted asynchronously and released through two flops in their own
domain, so each clock must run when its reset is released. The sequence
below brings the block up from power-on.

1. Hold ``scan_mode`` and ``scan_en`` low, and assert both resets.
2. Start ``clk`` and ``ring_clk``, then release both resets, in either
   order.
3. Wait for the ring node, which drops the beats at the first two
   ``ring_clk`` edges after ``ring_rst_n`` rises. Status reads (offsets
   0x7 to 0xA, and 0xD in releases 1.2 and 1.3) are acknowledged from the ninth
   ring cycle after ``ring_rst_n`` rises and from the fifth after
   ``rst_n`` rises. An asynchronous release can add one cycle to each, so
   they are certain to be acknowledged from the tenth and the sixth.
4. Write the six coefficients over the ring and write ARM. The active
   coefficients are zero after a core reset.
5. Offer samples. ``smp_ready`` stays low for at least three cycles after
   ``rst_n`` rises, so the commit is taken at the first burst start.

The effect of each reset alone is given in the specification (section 4.3)
and summarised below.

================  ======================================================================
Reset alone       Effect
================  ======================================================================
``rst_n``         Abandons the burst in progress. Clears the sequencer, the pipeline
                  controls, the active coefficients and the burst, commit and framing
                  counters, and in releases 1.2 and 1.3 SATURATION_COUNT. ``smp_ready``,
                  ``beam_valid`` and ``beam_meta_valid`` are low. The ring domain, the
                  shadow registers and a pending commit request are kept.
``ring_rst_n``    Drops every ring beat, holds every ``ring_out_*`` low and clears the
                  commit request and the written mask. Processing goes on with the
                  active coefficients, and the counters in the core are kept. The
                  shadow registers are undefined until they are written again.
================  ======================================================================

A core reset can cut a burst short after some of its metadata has left, so
the range-FFT block must apply the burst-complete rule of section 6. In
releases 1.2 and 1.3 a burst that the core reset cuts short at any time before its
count step, three cycles after its last beam, is counted neither in
BURST_COUNT nor in SATURATION_COUNT, even if a beam part had saturated. A
burst in flight during a ring reset is counted in both as usual.

6 Beam metadata
===============

Each column's ``beam_meta_valid`` pulse marks the read issue of its first
read, and its 64 beams leave on consecutive cycles exactly L cycles later.
L is fixed in the design at 102 and can be read in the LATENCY register
(offset 0xB). The range-FFT block must delay ``beam_meta_valid``,
``beam_meta_column``, ``beam_meta_first`` and ``beam_meta_last`` by L to
align them with the column's first beam. It must take a burst as complete
only when 64 consecutive valid beams follow the delayed ``beam_meta_last``,
and discard any other burst (interface document, section 4.5).

The measured figures are given below against the specification's limits.
The idle power check runs the bench's workload on F3's final netlist, which
also gives the two cycle counts.

==================================  ===============  ==================================  ============================
Figure                              Limit            Measured                            Run
==================================  ===============  ==================================  ============================
Latency, read issue to beam         113 cycles       102 cycles on every column          F3, ``make idle-power``
Last sample to last beam of burst   8,320 cycles     8,296 cycles                        F3, ``make idle-power``
Idle to full standard-cell power    15%              6.85% (2.851 mW idle, 41.613 mW     F3, ``make idle-power``
                                                     busy, typical corner)
==================================  ===============  ==================================  ============================

Releases 1.2 and 1.3 do not change the latency. Its RTL testbench measures 102
cycles on every column and 8,296 cycles to the last beam, in the run of
the patched copy named in the verification notes (Monza-DDP verification,
section 5). Its idle power check runs the patched testbench on the ECO's
final netlist, and its figures are given in runs/signoff_f7.rst. Release
1.3's are given in runs/signoff_f11.rst.

7 Test
======

7.1 Modes and pin values
------------------------

The block is signed off in two modes, set by the test pins as below.

========  =============  ===========  ==================================  ===================
Mode      ``scan_mode``  ``scan_en``  Resets                              Clocks
========  =============  ===========  ==================================  ===================
func      0              0            Through the reset synchronizers     103 MHz and 25 MHz
shift     1              1            Pins reach the flops directly,      Both 25 MHz, in
                                      held high while shifting            phase
========  =============  ===========  ==================================  ===================

In ``scan_mode`` the reset synchronizers are bypassed, so the reset pins
act on every flop at once. ``scan_en`` forces every clock gate open, so the
shift reaches every flop. Shift timing in F3 keeps +14.789 ns of setup
at slow and +0.030 ns of hold at fast.

7.2 Chains
----------

Scan is full, in four chains that were stitched by location after global
placement. The stitch stage writes them to the scan chain file
(monza_ddp_scan_chains.txt in the views), which the chip's test flow can
read. It holds one record a line, with blank-separated fields, and ``#``
starts a comment. Instance names are those of the netlist, without the
escape of a Verilog escaped identifier, and times are in ns. The records of
F3's file are listed below.

========  ==================================  =====  ==========================================
Record    Fields                              Count  Contents in F3
========  ==================================  =====  ==========================================
design    NAME                                1      ``monza_ddp``
pin       PORT VALUE                          4      ``scan_mode``, ``scan_en``, ``rst_n`` and
                                                     ``ring_rst_n``, each held at 1 in shift
clock     PORT PERIOD RISE FALL               2      ``clk`` and ``ring_clk``, 40.0 ns, rising
                                                     at 0.0 ns and falling at 20.0 ns
chain     CHAIN SCAN_IN SCAN_OUT LENGTH       4      The four chains below, none inverted
          INVERTED
flop      CHAIN POSITION CLOCK INSTANCE       5,351  Every scan flop, in shift order
lockup    CHAIN AFTER CLOCK INSTANCE          2      Both in chain 3
========  ==================================  =====  ==========================================

Flop 1 of a chain loads from SCAN_IN at the rising edge of its clock, and
flop LENGTH drives SCAN_OUT, so a chain is loaded in LENGTH shift cycles.
INVERTED is 1 if the path from SCAN_IN to SCAN_OUT inverts the data. A
lockup latch lies between flop AFTER and flop AFTER + 1 and adds no cycle.
It is open while CLOCK, the clock of flop AFTER, is low. The chains of F3
are given below from the file.

=======  ===============  ================  ======  ==============================================
Chain    Input            Output            Flops   Clocks in shift order
=======  ===============  ================  ======  ==============================================
0        ``scan_in[0]``   ``scan_out[0]``   1,337   ``clk``
1        ``scan_in[1]``   ``scan_out[1]``   1,338   ``clk``
2        ``scan_in[2]``   ``scan_out[2]``   1,338   ``clk``
3        ``scan_in[3]``   ``scan_out[3]``   1,338   ``clk`` (534), lockup, ``ring_clk`` (271),
                                                    lockup, ``clk`` (533)
=======  ===============  ================  ======  ==============================================

The lockup latches are the only latches in the block. They are given below
with the flops on either side.

===================  =====  ============  =================================================
Latch                After  Clock         Flops on either side
===================  =====  ============  =================================================
``scan_lockup3_0``   534    ``clk``       ``u_corrector.cordic[6].iteration_pair.out_y[13]``
                                          and ``u_ring_node.counter_settled[10]``
``scan_lockup3_1``   805    ``ring_clk``  ``u_ring_node.ring_out_addr[7]`` and
                                          ``u_corrector.cordic[7].iteration_pair.out_y[9]``
===================  =====  ============  =================================================

No chain ends on the first stage of a synchronizer. The scan shift
simulation (``make scan-shift``) on F3's final netlist traced every chain,
found it equal to the scan chain file in order, length, ends, lockup
latches and inversion, and shifted a walking and a random pattern through
each chain in exactly its length.

Release 1.2 adds 42 flops, and the ECO makes each a scan flop on a chain.
In the core domain there are 18 on ``clk``: the saturation bit beside the
corrector's output, the burst flag, the count and its Gray copy. In the
ring node there are 24 on ``ring_clk``: two synchronizer stages and the
read register for the count's 8 bits. The ring clock flops join the
``ring_clk`` segment of chain 3, between its lockup latches, and the core
flops join the shortest chain beside the nearest flop of their clock. No
new flop is placed between a synchronizer's stages. The chains are then
balanced again by moving ``clk`` flops across the ends of neighbouring
chains. The four chains therefore grow, and flop positions and the lockup
latches' AFTER values move. The ECO writes release 1.2's scan chain file in
the format above, and the chip's test flow must read that file, not
release 1.1's. Its chain lengths, its records and the scan shift
simulation of the ECO's netlist are given in runs/signoff_f7.rst. Release
1.3 adds no flop and moves no scan pin, and its scan chain file is release
1.2's.

The SRAMs are on no chain. Their BIST ports are tied off in the wrapper
(``A_BIST_EN`` and the other BIST inputs low), ``A_DLY`` is tied high and
``A_BM`` to all ones, so the macros have no test access from outside the
block.

7.3 What the chip's test flow must add
--------------------------------------

The scan netlist is ready for shifting, and the items below are left to the
chip.

* Pattern generation and fault coverage. No ATPG was run on the block.
* Compression or any other scan architecture. The four chains go straight
  to their ports.
* Capture (``scan_mode`` high, ``scan_en`` low), which is not a signed-off
  mode of the block, and any at-speed capture.
* The SRAMs, which have no test access. Their outputs reach the capture
  registers of the corner-turn buffer, so ATPG must model the macros or
  mask those registers.
* The reset bypass in ``scan_mode``, which the sign-off command lists and
  does not verify.

8 Layout
========

The block contains no metal fill, and the kit's density rules were not run
at block level (``decks.density`` is off). The chip's fill must therefore
cover the block area on every layer up to TopMetal1, and the chip's density
check must include it. The 152,742 fill cells of F3 are standard-cell
fillers, not metal fill.

DRC and LVS are clean on F3's layout in the sign-off command's run, as the
table shows. Both take the SRAMs as the kit's black boxes.

=====================================  =====================================================  ============
Check                                  Result                                                 Run
=====================================  =====================================================  ============
DRC, kit's main deck                   590 rules, 0 markers                                   F3
DRC, kit's extra rules (maximal deck)  862 rules with the main deck, 0 markers, 5,383 s       F3, own run
LVS                                    207,843 instances, 55,307 nets, 170 ports, clean       F3
Routing and antennas                   0 opens, 0 shorts, 0 rule violations, 0 antenna nets   F3
=====================================  =====================================================  ============

The kit's extra rules are left out of the design's sign-off configuration
and run by ``make signoff-extra-rules`` on the same GDS (run record of F4,
section 5). They ran on F3's GDS, which differs from F4's only in time
stamps, and later on both GDS files of run F6, release 1.0's and release
1.1's, with 0 markers of the same 862 rules each (runs/signoff_f6.rst,
section 6). Release 1.2's sign-off configuration leaves the extra rules out
as well, and its DRC, LVS and routing figures are given in
runs/signoff_f7.rst. Release 1.3's configuration leaves them out too, and
its figures are given in runs/signoff_f11.rst.

The LEF obstructs Metal1 to TopMetal1 over the whole width of the block,
from the south edge to 1531.53 um. The chip must route over the block on
TopMetal2 only. Nothing of the block is drawn on TopMetal2, and the locked
limits hold both signal and supply routing to TopMetal1. The core sits
10.08 um inside the die across and 11.34 um upright, and each SRAM keeps a
10.08 um halo inside the core. The LEF carries no antenna figures for its
pins.

Each SRAM's 32 capture registers are placed beside its data pins. After
global placement each register is moved to the x of its own pin, in the
third or fourth row outside the halo, and legalization shifts it locally.
The worst SRAM data output load at slow is 10.44 fF (``A_DOUT[30]`` of
bank 2) against the Liberty limit of 64 fF in F3, against 60.51 fF in F2.

9 Weaknesses and open items
===========================

Release 1.1 closes the input pin loads of release 1.0: every input other
than the clocks now meets one cell within 50 um of its pin, with at most
13.0 fF at slow, and every input keeps at least +0.064 ns of hold at fast
without a driving cell (section 3.3, F5). The SRAM data output load, the
nearest item to a limit in F2 (60.51 fF against 64 fF), is no longer among
the open items either, because F3 places the capture registers at the
SRAM pins (section 8). The items below are known and stay open.

* Hold at the fast corner keeps 30 ps in both modes (F3 and F5). The ECO
  spent none of it: its paths lie inside the block.
* The ``clk`` register skew at slow is 0.736 ns against the 0.971 ns budget
  (F3), up from 0.652 ns in F2. The leaf lift now also reaches leaf nets
  that drive tree buffers, but the earliest register
  (``u_buffer.col_start``) still arrives earlier after routing than the
  lift estimated.
* The ``clk`` port registers lie within 0.431 ns of the mean arrival at
  slow, against the specification's 0.5 ns (F3, against 0.388 ns in F2).
* ``beam_q[13]``'s driving buffer lies 49.4 um from its pin, the nearest
  of all ports to the 50 um target (F5). The ECO did not touch outputs.
* The power figures are at the typical corner and leave out glitch power,
  and the IR drop is static.
* Capture timing, ATPG and SRAM test are left to the chip (section 7.3).
* There is no metal fill, and density is unchecked at block level
  (section 8). The kit's extra DRC rules ran in runs of their own on
  release 1.0's GDS (F3), on release 1.1's (E3), and on both of F6's GDS
  files, with 0 markers of 862 rules each.
* Yosys names its pass-through buffers in an order that changes from
  run to run, and the cause was not found. make puts the synthesis
  netlist in a canonical order (scripts/canonical_netlist.py), so the
  layouts repeat; the first builds of releases 1.0 and 1.1 (F3, E3), made
  before, cannot be rebuilt byte for byte, and their views were written
  again (runs/signoff_f10.rst, sections 2 and 3).
* The kit's extra DRC rules have not run on the GDS of release 1.2 or 1.3
  of the repeatable build (runs/signoff_f10.rst and runs/signoff_f11.rst,
  section 9).
* Releases 1.0, 1.1 and 1.2 carry the two ring node faults of section 1.
* In release 1.3, with no commit pending, a shadow write at the ring edge
  at which ``ring_rst_n`` is asserted can still load its shadow register,
  in part if the gate's latch is caught. ARM needs six new writes after a
  ring reset, so such a value is never committed. With a commit pending,
  the reset shuts the gates at least 0.404 ns ahead of the cleared request
  at the fast corner (F12's ECO stage).
* IDENT is 0xDD0002 in releases 1.2 and 1.3, so a controller cannot tell
  them apart by it.
* In release 1.2 no bench run reaches the wrap of SATURATION_COUNT from 255
  to 0, nor a core reset in the three cycles between a burst's last beam
  and its count step. A torn Gray sample of the count at a core reset
  cannot be shown in simulation, and the protection rests on the structure
  of the crossing (Monza-DDP verification, section 6).
