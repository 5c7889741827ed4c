=====================================================================
Run F5: release 1.1, the port buffer ECO, and make signoff of both
=====================================================================

1 What was run
==============

Release 1.0 loaded the chip with the block's own wire at three inputs:
``smp_first``, ``smp_valid`` and ``ring_in_addr[2]`` reached their first
cell 1,228, 793 and 292 um inside the block, and presented 203.4, 88.3 and
56.0 fF at slow. Release 1.1 puts one buffer beside each of these pins by a
scripted ECO on release 1.0's routed database (``make eco``,
eco/port_buffers.tcl), signed off with its own configuration
(signoff/monza_ddp_eco.toml). The frozen flow, release 1.0's
configuration and its database are unchanged.

The ECO stage reads build/monza_ddp/6_final.odb and its SPEF, finds every
input other than ``clk`` and ``ring_clk`` whose nearest cell input lies more
than 50 um from the port's pin, and for each:

* sizes the buffer from the port net's capacitance at slow in release 1.0
  (``sg13g2_buf_8`` above 80 fF, else ``sg13g2_buf_4``);
* looks for the free place nearest the pin, a run of sites within 40 um of
  it that holds only fill cells, removes those fill cells, and places the
  buffer there;
* inserts it with ``insert_buffer -net`` on the port's net, so that it takes
  every load of the pin and the port drives the buffer alone.

Every start cell is LOCKED around ``detailed_placement``, and the stage
stops if any of them moved or changed. It then routes incrementally
(``global_route -start_incremental`` before the edits, the wires of every
changed net destroyed, ``-end_incremental``, ``detailed_route``), checks and
repairs antennas on the detailed routes, fills the gaps, writes the
database, DEF, netlist and SPEF, and reports the ports before and after.
Its own make rules write the GDS, and the views targets run on its folder,
build/monza_ddp_eco. The thread count is 8 (``NUM_CORES``).

F5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 4e785c9, release 1.1's commit, with an empty build folder and an
empty HOME. make rebuilt release 1.0 from synthesis to GDS and then ran two
parts side by side: release 1.0's views, sign-off command (SO10) and own
checks, and release 1.1's ECO (E4), GDS, views, sign-off command (SO11),
own checks with the port pin check, and views check. The record was
committed afterwards, and the sign-off command's release run of release
1.1 (SO12) ran in the same clone brought to that commit.

2 The ECO runs
==============

E1 to E3 started from release 1.0's final database of the working
build, which is byte-identical to F4's.

=====  ================================  ==========  ===============================================
Run    Change                            Time        Result
=====  ================================  ==========  ===============================================
E1     first version                     stopped     60, 61, 61 router markers in three passes
E2     no antenna repair at global       458 s       0 markers, but the three port nets unrouted;
       route                                         sign-off SO8 found 3 opens
E3     global route started before the   617 s       0 markers, every changed net routed; release
       edits; stage stops on an                      1.1's views released from it (272febd)
       unrouted changed net
E4     E3's script, in F5                see below   see below
=====  ================================  ==========  ===============================================

E1. All 60 markers lay on the three new nets: 13 Metal5 shorts to VDD
along y = 529.2 um, where the new net of ``smp_first`` ran over the supply
vias, and shorts, spacing and minimum area on Metal2 and Metal3 at the far
buffers. ``drt::check_drc`` on release 1.0's final database found no
marker, so none was older. The cause: ``repair_antennas`` ran after the
incremental global route, on a block whose other nets are routed in
detail, and turned the new nets' global routes into wires, which the
detailed router then kept. The antenna repair now runs only on the
detailed routes, as in the routing stage.

E2. Without that repair the detailed router ended with no marker after its
first pass. The sign-off command on E2 in the working build (SO8) passed
frozen and goals (3 cells added, 6 nets rerouted), timing, DRC and the
rest, but routing, parasitics and LVS each found the same three opens: no
buffer reached its pin. The buffers had been inserted before ``global_route
-start_incremental``, so the global router did not count the new port nets
as changed and left them without guides, and the detailed router without
wires. The stage's own figures could not show it, since an unrouted net has
no marker. The global route now starts before the edits, and the stage
stops if a changed net has no wires after the detailed route.

E3. The detailed router had 6 markers after its first pass and none after
the second. E3's final database is the layout from which release 1.1's
views were released at commit 272febd, and F5's ECO stage E4 wrote it
again byte for byte (section 3). The sign-off command on E3 in the working
build (SO9, four jobs, without --record) passed 32 checks and failed only
record, since runs/signoff.csv had no row of release 1.1 yet. Its 107
figures equal SO11's (section 4) in all but the RTL simulation time.

An excerpt of the ECO stage report of E3
(build/monza_ddp_eco/reports/eco_ports.txt and eco.txt) gives the port figures with the flow constraints and each
release's own extracted parasitics::

  Port               Buffer         Before, um  After, um  Setup bef  Setup aft   Hold bef   Hold aft
  ring_in_addr[2]    sg13g2_buf_4        290.2       25.4     16.234     16.104      0.191      0.233
  smp_first          sg13g2_buf_8       1225.7       39.7      1.334      1.407      0.114      0.089
  smp_valid          sg13g2_buf_8        792.8       28.5      1.746      1.719      0.043      0.072
  Setup WNS, slow                           1.243 ns
  Hold WNS, fast                            0.030 ns
  Standard cells, without fill              55096
  Fill cells removed                            7
  Fill cells added                              5
  Nets routed again                             6
  Router DRC markers                            0
  Antenna violations                            0

Before and After are the distances from the pin to its farthest cell input;
the setup and hold columns are the worst slacks from the port at slow and
fast.

3 Release 1.1: ECO in F5
========================

F5 rebuilt release 1.0 from synthesis on. Its flow stages P16, C11 and R9
repeat F4's (P15, C10, R8), and R9's final database is byte-identical to
F3's and F4's (sha256 350db7a5...). The flow took about 4,600 s to the
end of routing (place 531 s, stitch 84 s, clock tree 316 s, routing 3,500 s, on
eight threads with the working build's jobs beside it).

The ECO stage E4 then ran in release 1.1's part, beside release 1.0's
views and sign-off command, and took 848 s on eight threads (E3: 617 s
with fewer jobs beside it). Its final database is byte-identical to E3's
(sha256 4b27cb1b...), so release 1.1's committed views are those of F5's
layout. Its report printed::

  Port               Buffer         Before, um  After, um  Setup bef  Setup aft   Hold bef   Hold aft
  ring_in_addr[2]    sg13g2_buf_4        290.2       25.4     16.234     16.104      0.191      0.233
  smp_first          sg13g2_buf_8       1225.7       39.7      1.334      1.407      0.114      0.089
  smp_valid          sg13g2_buf_8        792.8       28.5      1.746      1.719      0.043      0.072
  Run time                                    848 s
  Setup WNS, slow                           1.243 ns
  Setup TNS, slow                           0.000 ns
  Hold WNS, fast                            0.030 ns
  Hold TNS, fast                            0.000 ns
  Hold WNS, slow                            0.228 ns
  Standard cells, without fill              55096
  Standard-cell area                     839123.7 um2
  Fill cells                               152740
  Setup WNS, slow, release 1.0              1.243 ns
  Hold WNS, fast, release 1.0               0.030 ns
  Ports buffered                                3
  Cells added, without fill                     3
  Fill cells removed                            7
  Fill cells added                              5
  Nets routed again                             6
  Antenna repair rounds                         0
  Router DRC markers                            0
  Antenna violations                            0

The detailed router's own lines: 6 markers after its first pass (Metal3
recheck 3, shorts 1 on Metal2 and 2 on Metal3), 0 after the second, and
a total wire length of 2,339,615 um after the second pass. The three
buffers stand where the free-place search put them, and none moved in
legalization:
``eco_port_buf_smp_first15917`` at (26.40, 718.20) um,
``eco_port_buf_smp_valid15918`` at (14.40, 801.36) um and
``eco_port_buf_ring_in_addr_215916`` at (1788.96, 22.68) um. The picture
runs/monza_ddp_eco_west.png (``make picture-west``, from E3's database)
shows the west pin edge with the two ``smp_`` buffers and their nets
highlighted.

4 Sign-off figures
==================

make signoff ran release 1.0's part (SO10) and release 1.1's part (SO11)
side by side, each sign-off command on six jobs. Both printed SIGNOFF
PASS::

  SIGNOFF PASS monza_ddp: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS monza_ddp_eco: 32 passed; not applicable: levels, record

``record`` wrote each configuration's 19 figures to runs/signoff.csv;
release 1.0's rows came out unchanged and release 1.1's were added, and the
file was committed in 6d239c8. SO10's figures equal SO6's (F4) in all but
the RTL simulation time. The table compares the two releases in F5.

==================================  ===============  ===============  ==================================
Item                                1.0 (SO10)       1.1 (SO11)       Note
==================================  ===============  ===============  ==================================
Setup, slow                         +1.243022 ns     +1.243021 ns     same path, 1 fs apart
Hold, worst of modes and corners    +0.029949 ns     +0.030065 ns
clk port register skew, slow        0.43134 ns       0.43135 ns
Clock slew, typical                 91.7 ps          91.7 ps
IR drop, VDD                        0.065%           0.065%
Power on the workload, typical      40.1468 mW       40.1471 mW
Placed cells, without fill          55,093           55,096           3 buffers
Standard-cell area                  839,062 um2      839,124 um2
Wire length                         2,339,606 um     2,339,616 um
Vias                                339,528          339,539
LVS instances, nets                 207,843, 55,307  207,844, 55,310  3 buffers, 7 fill out, 5 in
cells_added, nets_rerouted          -                3, 6             goals at most 9 and 6
==================================  ===============  ===============  ==================================

The worst setup path is the same in both, inside the FFT; release 1.1's
slack is 1 fs below release 1.0's at the command's six decimals, and both
read +1.243 ns at three. Hold rose by 0.1 ps.

SO11's checks:

===========  ======  ============================================================
Check        Result  Figure or note
===========  ======  ============================================================
lock         pass    locked limits unchanged
rebuilt      pass    views/ LEF and both Liberty files equal to the rebuilt ones
design       pass    14 of 14
bench        pass    16 of 16, burst 8,296 cycles, latency 102 cycles
coverage     pass    99.8% of lines, 99.0% of branches
mutants      pass    known control survivor 94
gatesim      pass    24 of 24
size         pass    41,902 cells without buffers and ties
equiv, rtl   pass    6 of 6 each, scan held off
structure    pass    two lockup latches, listed
crossings    pass    9 of 9
frozen       pass    7 of 7: ports, pins, pin_order, outline, logic, placement,
                     clock_tree, 0 changes each
placement    pass    legal
macros       pass    7 of 7
grid         pass    7 of 7
routing      pass    0 opens of 55,061 signal nets, 0 shorts, 0 rule violations
antenna      pass    0 nets
power        pass    40.15 mW on the workload at typical
ir           pass    0.065% VDD
drc          pass    the kit's main deck, 0 markers
lvs          pass    207,844 instances, 55,310 nets, 170 ports; 0 opens, 0 shorts
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        pass    39 of 39
clocks       pass    16 of 16
electrical   pass    19 of 19
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    burst 8,296, latency 102, die area, cells_added 3 (at most
                     9), nets_rerouted 6 (at most 6)
faults       pass    8 of 8 review faults caught by their bench runs
===========  ======  ============================================================

The project's own checks in the same make signoff:

==========================  ==============  ============================================
Check                       Release 1.0     Release 1.1
==========================  ==============  ============================================
Floorplan and scan targets  pass            pass
Four-state simulation       pass            (same RTL, run once)
Scan shift, final netlist   pass            pass, chain file equal
Idle power                  pass, 6.85%     FAIL: "time-out in the busy power
                                            analysis" after 900 s; passed when run
                                            again alone (below)
Clock tree, slow            pass            pass, skew 0.736 ns clk, 0.103 ns
                                            ring_clk, insertion at most 4.198 ns
Port pins                   -               pass (section 5)
Views                       pass            pass
Views check                 pass            pass, within 1.2 ps of SO11
==========================  ==============  ============================================

**F5's make signoff therefore did not pass as a whole.** Release 1.1's
idle power check stopped at its own 900 s limit: the machine carried both
parts' sign-off commands and the kit's extra DRC rules on E3's GDS
(section 6) at the same time, with a load of about 16 on 15 cores, and the
check's simulation build alone took 514 s. make exited with 2 after
8,801 s. The check ran again alone on F5's release 1.1 layout
(``make idle-power`` with F5's ECO database, netlist and SPEF, its own
output folder) and printed ``IDLE POWER PASS ratio 6.85%``
(2.851 mW idle, 41.614 mW busy, 630 s). A whole run in which every
check passes is still owed.

Release run SO12. After the record was committed (6d239c8), the clone was
brought to that commit, which changes only runs/signoff.csv, and the
sign-off command's release run of release 1.1 ran on the same build with
eight jobs and its own output folder (``signoff run
signoff/monza_ddp_eco.toml --release --out build/signoff-release-eco``,
1,809 s). It printed::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS monza_ddp_eco: 33 passed; not applicable: levels

Its 107 figures equal SO11's but the RTL simulation time. Its drc check
notes that the kit's extra rules were not run, as the release bars leave
them out above 10,000 cells, and that density was not checked.

5 Port pins before and after
============================

``make check-ports`` on F5's release 1.1 layout and views printed::

  PASS  input pin capacitance <= 20 fF           77 inputs, worst smp_first 13.0 fF
  PASS  first cell <= 50 um from pin             77 inputs and 89 outputs, worst beam_q[13] 49.4 um
  PASS  hold_func_driven from inputs >= 0        worst 0.072 ns
  PASS  hold_func_ideal from inputs >= 0         worst 0.064 ns
  PASS  hold_shift_driven from inputs >= 0       worst 0.072 ns
  PASS  hold_shift_ideal from inputs >= 0        worst 0.064 ns
  NOTE  worst setup from an input port at slow, func: 1.407 ns
  PORTS CHECK PASS

Its table (build/ports/monza_ddp_eco/ports.csv) is the same, byte for
byte, as that of E3 in the working build. ``make check-ports-fails`` ran
the same check on release 1.0's layout and views of the working build
(F3, byte-identical to F4's and F5's), and it failed as it must::

  FAIL  input pin capacitance <= 20 fF           77 inputs, worst smp_first 203.4 fF; over: ring_in_addr[2] 56.0 fF, smp_first 203.4 fF, smp_valid 88.3 fF
  FAIL  first cell <= 50 um from pin             77 inputs and 89 outputs, worst smp_first 1228.0 um; over: ring_in_addr[2] 292.3 um to fanout7682/A, smp_first 1228.0 um to wire10011/A, smp_valid 792.8 um to wire10010/A
  PASS  hold_func_ideal from inputs >= 0         worst 0.006 ns
  PORTS CHECK FAIL: input pin capacitance <= 20 fF, first cell <= 50 um from pin

The table gives the three ports before and after. Hold is the worst slack
from the port at fast, with the hand-off constraints' ``sg13g2_buf_4``
driver (driven) and with every driving cell removed (ideal); setup is the
worst from the port at slow with the driver. Every other input keeps its
release 1.0 figures within 1 ps and 0.1 fF.

===================  =======  =========  =============  ============================================  ===========  ===========  ===========  ===========  ==========
Port                 Release  Pin cap.   First cell     Cell                                          Hold func    Hold func    Hold shift   Hold shift   Setup
                              slow (fF)  distance (um)                                                driven (ns)  ideal (ns)   driven (ns)  ideal (ns)   slow (ns)
===================  =======  =========  =============  ============================================  ===========  ===========  ===========  ===========  ==========
``smp_first``        1.0      203.4      1228.0         wire10011/A (buf_8)                           +0.114       +0.046       +0.114       +0.046       +1.334
                     1.1      13.0       39.7           eco_port_buf_smp_first15917/A (buf_8)         +0.089       +0.078       +0.089       +0.078       +1.407
``smp_valid``        1.0      88.3       792.8          wire10010/A (buf_16)                          +0.043       +0.006       +0.043       +0.006       +1.746
                     1.1      11.1       28.5           eco_port_buf_smp_valid15918/A (buf_8)         +0.072       +0.064       +0.072       +0.064       +1.719
``ring_in_addr[2]``  1.0      56.0       292.3          fanout7682/A (buf_1)                          +0.192       +0.168       +0.192       +0.168       +16.234
                     1.1      6.5        25.4           eco_port_buf_ring_in_addr_215916/A (buf_4)    +0.234       +0.229       +0.234       +0.229       +16.103
===================  =======  =========  =============  ============================================  ===========  ===========  ===========  ===========  ==========

``smp_first``'s hold with the driver fell from +0.114 to +0.089 ns, since
the sign-off driver no longer drives 203 fF of wire; without a driver it
rose from +0.046 to +0.078 ns. The ECO added 3 cells and rerouted 6 nets
in 848 s (E4).


6 Extra DRC rules
=================

The kit's extra DRC rules, which both configurations leave out, were
started on E3's GDS in the working build, beside F5, with the extra-rules
configuration pointed at the ECO's folder::

  signoff run signoff/monza_ddp_extra_rules.toml -D layout=build/monza_ddp_eco \
      --only drc --out build/signoff-extra-rules-eco -j 8

It printed::

  PASS  drc          3 of 3 items passed, 6965 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 KLayout rules, the main deck with the six extra parts, and
found no marker (release 1.0's GDS, F3: 5,383 s with less beside it).

E3's database is byte-identical to F5's, and its GDS differs from F5's only
in the time stamps of its library and structure records (212 of 6,263,270
records). The run added to the machine's load during F5 (section 4).

7 Open points
=============

* A whole ``make signoff`` on a clean checkout in which every check passes.
  F5 missed it only by release 1.1's idle power time-out (section 4); the
  extra DRC run should not run beside it again. Run F6 later made that
  whole run with every check passing (runs/signoff_f6.rst).
* Hold at the fast corner keeps +0.030 ns in both releases; the ECO's paths
  lie inside the block's margin and spent none of it.
* The clk register skew (0.736 ns of 0.971 ns) and the clk port register
  skew (0.431 ns of 0.5 ns) are release 1.0's, unchanged by the ECO.
* ``beam_q[13]``'s driver lies 49.4 um from its pin, the nearest of all
  ports to the 50 um target. The ECO did not touch outputs.
* The kit's density rules are not part of either configuration, and the
  layout has no metal fill.
* The cell count is 41,902 without buffers and ties, against the planning
  estimate of about 32,000 (ceiling 64,000).
* The equivalence and RTL checks compare with scan held off. Scan is
  covered by the scan shift simulation.
* The sign-off command starts only for the root user on this machine.
