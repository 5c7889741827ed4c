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

Every figure in this document names the run that measured it. The hand-off
views and the figures come from run F2, which is ``make gds`` on a clean
clone of commit 4e81b58 followed by ``make signoff`` with commit 49fcd47.
The release will renew them from its own run, figure by figure.

=====================================  ==============================  ==========
Item                                   Value                           Run
=====================================  ==============================  ==========
Layout (final database and GDS)        ``make gds``, commit 4e81b58    F2
Hand-off views                         ``make views``, commit 49fcd47  F2
Sign-off command, design's run         SIGNOFF PASS, 29 checks         F2 (SO3)
Sign-off command, release run          SIGNOFF PASS, 30 checks         SO4, ec47c5c
Kit's extra DRC rules, own run         0 markers in every part         F2
=====================================  ==============================  ==========

2 Views
=======

2.1 Files
---------

``make views`` writes the views below into build/monza_ddp/views. The
folder's README.txt names the database, the GDS and the commit that they
were written from.

==========================  ===========================================================
File                        Contents
==========================  ===========================================================
``monza_ddp.lef``           Abstract, pins and obstructions (``write_abstract_lef
                            -bloat_occupied_layers``)
``monza_ddp_slow.lib``      Timing model at the slow corner (1.08 V, 125 C)
``monza_ddp_fast.lib``      Timing model at the fast corner (1.32 V, -40 C)
``monza_ddp.v``             Scan-inserted netlist without fill cells
``monza_ddp.pg.v``          The same netlist with supply ports and connections
``monza_ddp.spef``          Parasitics of the final layout
``monza_ddp_func.sdc``      Functional mode constraints, standalone
``monza_ddp_shift.sdc``     Scan shift mode constraints, standalone
``monza_ddp.gds``           Layout, a copy of the final GDS
Scan chain description      The four chains, for the chip's test flow
==========================  ===========================================================

2.2 How they are built
----------------------

``make views`` reads the final database (build/monza_ddp/6_final.odb) and
GDS and never starts routing or streaming. ``VIEWS_DATABASE`` and
``VIEWS_GDS`` point it at other files. It runs three OpenROAD sessions. The
first writes the abstract, both netlists and the SPEF. The SPEF is extracted
with the platform's rules and the technology LEF's via resistances. Each of
the other two writes one timing model, with only that corner's Liberty
loaded, because a second corner in the same session leaks its
clock-to-output delays into the model. The session scales the wire
capacitance of the SPEF by 1.12 at slow and 0.88 at fast, as sign-off does,
so a chip that times the block from its netlist must scale it alike.
``make views-check`` holds the views to the database and to each other, and
``make signoff`` runs both targets beside the sign-off command.

The timing models hold the functional mode, with ``scan_mode`` and
``scan_en`` low, so these two pins and ``scan_in`` have no arcs in them. The
resets have setup arcs from their one-period bound and no hold arcs. The
supplies appear as plain input pins. Scan shift timing must therefore be
taken from the netlist, the SPEF and the shift constraints. The models were
written from the functional constraints without ``set_driving_cell``, and
the sessions that wrote them report the slacks below (F2).

========  ====================  ====================
Corner    Worst setup slack     Worst hold slack
========  ====================  ====================
slow      +1.342 ns             +0.139 ns
fast      +3.948 ns             +0.023 ns
========  ====================  ====================

The project's constraints (constraints/monza_ddp_func.sdc and
constraints/monza_ddp_shift.sdc) place each port budget against the mean
clock arrival at the block's registers through ``at_mean_arrival``, which
the sign-off command's SDC library provides. The hand-off constraints in the
views folder have these references resolved to register clock pins, so they
read without that library. In F2's sign-off timing the references were the
pins below, whose clocks arrive nearest the mean at every corner.

============  ====================================================================  ============
Clock         Reference pin                                                         Slow arrival
============  ====================================================================  ============
``clk``       ``u_buffer.g_capture[3].capture[25]$_DFF_P_/CLK``                     3.476 ns
``ring_clk``  ``u_ring_node.g_counter_sync[20].u_sync.first_stage$_DFF_PN0_/CLK``   0.963 ns
============  ====================================================================  ============

3 Pins
======

3.1 Placement
-------------

The 168 signal pins stand on three edges, and the north edge has none.
Every pin is a rectangle of 0.20 um by 0.72 um at the die edge, on Metal3 on
the west and east edges and on Metal2 on the south edge. The table gives
the pin centres from the LEF of F2, in their order along each edge (south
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

3.2 Port budgets
----------------

Each budget is the part of the clock period that the block leaves to the
chip. An input budget is the time from the clock edge, as it arrives at the
block's reference register (section 2.2), to the data at the pin. An output
budget is the time that the chip needs after the pin, including the setup of
the register that captures it. The block keeps the rest of the period, less
the 0.29 ns setup uncertainty. The table gives both parts in the
functional mode. The minimum budget of every port is 0 ns, so an input must
not change before the clock edge reaches the reference register, and an
output of the block does not change before that edge either.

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
period (9.71 ns) from the pin to every flop, and their release is timed at
the reset synchronizers. The chip's path to these two pins is not timed by
the block. ``scan_mode`` and ``scan_en`` are static within a mode.

The worst setup path of the block in F2 starts at ``smp_first`` and ends at
``u_writer.position[12]``, with +1.300 ns at slow. The output nearest to its
hold budget is ``beam_meta_column[2]``, with +0.038 ns at fast.

3.3 Drivers and loads
---------------------

Sign-off drives every input from an ``sg13g2_buf_4`` and loads every output
with 10 fF. A weaker driver or a larger load is outside what was signed off,
and the chip must time it with the timing models. Every input pin meets a
buffer and every output pin is driven by one, with no logic between. The
pin capacitances of the slow model include the wire inside the block, and
are given below.

============================================  ====================
Ports                                         Capacitance, slow
============================================  ====================
Most inputs                                   3 to 8 fF
``ring_in_addr``                              4.7 to 37.9 fF
``smp_valid``                                 92.3 fF
``smp_first``                                 219.7 fF
Outputs, seen from the pin                    1.3 to 7.5 fF
============================================  ====================

``smp_first`` and ``smp_valid`` run far into the block before their first
buffer (an ``sg13g2_buf_8`` 1,026 um and an ``sg13g2_buf_16`` 576 um east of
the west edge in F2), which makes their capacitance large. The deramp front
end's drivers for these two pins should be sized for it.

4 Power
=======

4.1 Supply pins and grid
------------------------

The block's supply pins are its vertical TopMetal1 stripes. Both nets use
2.20 um stripes at a pitch of 75.60 um, with VSS and VDD stripes 37.80 um
apart. The table gives them as the LEF of F2 has them.

=====  =======  =========  =================================  ====================
Net    Stripes  Layer      Left edges (um)                    Extent upright (um)
=====  =======  =========  =================================  ====================
VSS    31       TopMetal1  x 22.58, then every 75.60          11.12 to 1531.12
VDD    30       TopMetal1  x 60.38, then every 75.60          11.12 to 1531.12
=====  =======  =========  =================================  ====================

The easternmost VSS stripe (x 2290.58) reaches from 10.71 to 1531.53 um.
Inside the block the stripes feed Metal1 rails and horizontal Metal5
stripes, which also cross the SRAMs' Metal4 supply pins. The SRAM array and
periphery supplies are both on VDD.

The chip's grid runs on TopMetal2 over the block and must meet every
TopMetal1 stripe of both nets with TopVia2 along its length. The block has
no shape on TopMetal2.

4.2 Current
-----------

The sign-off command's power check gives 39.73 mW on the workload at the
typical corner (1.20 V) in F2. The chip's grid must therefore carry
I = P / V = 39.73 mW / 1.20 V = 33.1 mA into VDD and out of VSS, about
1.1 mA per stripe on average. The busy part of the same workload, as the idle power
check measures it (F2, typical), draws 41.156 mW in the standard cells and
3.903 mW in the SRAMs, 45.06 mW or 37.5 mA. Both figures leave out glitch
power, and neither is measured at the fast corner.

4.3 IR drop
-----------

The static drop was measured by the sign-off command's ir check in F2, at
the workload power above. The configuration names no supply sources, so
each net is fed over all its block pins on their highest layer, with the
ideal supply on the whole length of every TopMetal1 stripe. The drop in the
chip's grid, from the pads to the stripes, adds to the figures below. The
last column is the block's share of the specification's 3% limit (36 mV at
1.20 V).

=====  =========  ========  =====================================  ==================
Net    Drop       Drop      Worst instance, location (um)          Share of the limit
=====  =========  ========  =====================================  ==================
VDD    0.902 mV   0.075%    ``port_buffer_14495``, (1763.1, 14.8)  2.5%
VSS    0.713 mV   0.059%    ``clkbuf_1_1_0_clk``, (1114.3, 472.1)  2.0%
=====  =========  ========  =====================================  ==================

The chip keeps 35.1 mV on VDD and 35.3 mV on VSS for its own levels. No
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
layout of F2. Skew is the spread over the register sinks of one clock.

============  ======  ===================  ===================  ==========
Clock         Corner  Registers            SRAM clock pins      Skew
============  ======  ===================  ===================  ==========
``clk``       slow    3.233 to 3.885 ns    2.169 to 2.829 ns    0.652 ns
``clk``       fast    1.401 to 1.708 ns    0.930 to 1.193 ns    0.307 ns
``ring_clk``  slow    0.981 to 1.083 ns    none                 0.101 ns
``ring_clk``  fast    0.417 to 0.463 ns    none                 0.047 ns
============  ======  ===================  ===================  ==========

The port budgets count from the mean arrival at the registers, which the
sign-off command measured in F2 as below. The chip's clock tree should take
these as the delay behind each clock pin, to balance the block against the
registers that it talks to. The port registers of ``clk`` lie within
0.388 ns of the mean at slow.

============  ========  ========  ========
Clock         Slow      Typical   Fast
============  ========  ========  ========
``clk``       3.478 ns  2.218 ns  1.530 ns
``ring_clk``  0.963 ns  0.610 ns  0.412 ns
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
   ``ring_clk`` edges after ``ring_rst_n`` rises. Status reads are
   acknowledged from the ninth ring cycle after ``ring_rst_n`` rises and
   from the sixth after ``rst_n`` rises.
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
                  counters. ``smp_ready``, ``beam_valid`` and ``beam_meta_valid`` are
                  low. The ring domain, the shadow registers and a pending commit
                  request are kept.
``ring_rst_n``    Drops every ring beat, holds every ``ring_out_*`` low and clears the
                  commit request and the written mask. Processing goes on with the
                  active coefficients. The shadow registers are undefined until they
                  are written again.
================  ======================================================================

A core reset can cut a burst short after some of its metadata has left, so
the range-FFT block must apply the burst-complete rule of section 6.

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

==================================  ===============  ==================================  ============================
Figure                              Limit            Measured                            Run
==================================  ===============  ==================================  ============================
Latency, read issue to beam         113 cycles       102 cycles on every column          F2, bench ``workload``
Last sample to last beam of burst   8,320 cycles     8,296 cycles                        F2, bench ``workload``
Idle to full standard-cell power    15%              6.54% (2.693 mW idle, 41.156 mW     F2, ``make idle-power``
                                                     busy, typical corner)
==================================  ===============  ==================================  ============================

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
                                      released before shifting            phase
========  =============  ===========  ==================================  ===================

In ``scan_mode`` the reset synchronizers are bypassed, so the reset pins
act on every flop at once. ``scan_en`` forces every clock gate open, so the
shift reaches every flop. Shift timing in F2 keeps +15.078 ns of setup at
slow and +0.031 ns of hold at fast.

7.2 Chains
----------

Scan is full, in four chains that were stitched by location after global
placement. The chains of F2 are listed below from its stitching report.

=======  ===============  ================  ======  ==============================================
Chain    Input            Output            Flops   Clocks in shift order
=======  ===============  ================  ======  ==============================================
0        ``scan_in[0]``   ``scan_out[0]``   1,337   ``clk``
1        ``scan_in[1]``   ``scan_out[1]``   1,338   ``clk``
2        ``scan_in[2]``   ``scan_out[2]``   1,338   ``clk``
3        ``scan_in[3]``   ``scan_out[3]``   1,338   ``clk`` (534), lockup, ``ring_clk`` (271),
                                                    lockup, ``clk`` (533)
=======  ===============  ================  ======  ==============================================

The two lockup latches (``scan_lockup*``) are the only latches in the
block. No chain ends on the first stage of a synchronizer. The scan shift
simulation (``make scan-shift``) on F2's final netlist traced every chain
and shifted a walking and a random pattern through each in exactly its
length.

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
check must include it. The 152,754 fill cells of F2 are standard-cell
fillers, not metal fill.

DRC and LVS are clean on F2's layout, as the table shows. Both take the
SRAMs as the kit's black boxes.

=====================================  =====================================================  ============
Check                                  Result                                                 Run
=====================================  =====================================================  ============
DRC, kit's main deck                   590 rules, 0 markers                                   F2 (SO3)
DRC, kit's extra rules (maximal deck)  0 markers in all six parts and the main deck, 4,568 s  F2, own run
LVS                                    207,814 instances, 55,278 nets, 170 ports, clean       F2 (SO3)
Routing and antennas                   0 opens, 0 shorts, 0 rule violations, 0 antenna nets   F2 (SO3)
=====================================  =====================================================  ============

The kit's extra rules are left out of the design's sign-off configuration
and run by ``make signoff-extra-rules`` on the same GDS (run record of F2,
section 5).

The LEF obstructs Metal1 to TopMetal1 over the whole width of the block,
from the south edge to 1531.53 um. The chip must route over the block on
TopMetal2 only. Nothing of the block is drawn on TopMetal2, and the locked
limits hold both signal and supply routing to TopMetal1. The core sits
10.08 um inside the die across and 11.34 um upright, and each SRAM keeps a
10.08 um halo inside the core. The LEF carries no antenna figures for its
pins. Each input pin drives the gate of one buffer.

9 Weaknesses and open items
===========================

The items below are known and stay open.

* The SRAM data outputs are the nearest item to a limit, 60.51 fF against
  64 fF at slow (F2).
* Hold at the fast corner keeps 31 ps in both modes (F2), and the
  ``beam_meta_column[2]`` output keeps 38 ps against its hold budget.
* The leaf lift of the clock tree stage reaches only nets whose loads are
  all register clock pins. Forced on F2's tree (run L1), it lowered the
  ``clk`` skew from 0.652 to 0.631 ns.
* ``smp_first`` and ``smp_valid`` load the chip with 219.7 fF and 92.3 fF
  at slow (section 3.3).
* The power figures are at the typical corner and leave out glitch power,
  and the IR drop is static.
* Capture timing, ATPG and SRAM test are left to the chip (section 7.3).
* There is no metal fill, and density is unchecked at block level
  (section 8).
* The figures of this document are from F2 and will be renewed from the
  release run.
