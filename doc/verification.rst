=========================
Monza-DDP verification
=========================

1 Reference model
=================

The reference model (model/ddp_model.py) computes every beam of a burst from
its samples and coefficients, bit-exact to specification section 2 at
DATA_WIDTH 16 to 20. Its tests (model/test_model.py, 57 tests under pytest)
compare it with a second implementation of the data path in numpy, written
from the specification text and sharing no code with the model, with a
floating-point reference within derived rounding bounds, and with the
committed cases. They hold the design review R1 worst cases against the
register widths of specification section 2.8. Nineteen deliberate breaks of
a copy of the model were each caught by at least one test.

model/make_cases.py writes the bench cases into tests/cases/ at the built
width. Each case has its coefficients, 8,192 samples in arrival order and
8,192 expected beams in output order.

=================  ============================================================
Case               Contents
=================  ============================================================
``scene_a``        Point targets and noise, orbit-like coefficients
``scene_b``        A second scene with other coefficients
``scene_a_zero``   The samples of ``scene_a`` with all coefficients zero
``fullscale_pos``  Every sample I = Q = 32,767, S0 an eighth of a turn
``fullscale_neg``  Every sample I = Q = -32,768, S0 an eighth of a turn
``column_equal``   Equal full-scale samples, R0 an eighth of a turn
``saturate``       Strong coherent tones that saturate beams of both signs
``random_full``    Uniform random samples and coefficients
=================  ============================================================

Release 1.2 changes the model, its tests and the case generator by a patch
(eco/release-1.2/saturation_count.patch). Make applies it, with the RTL
change, to a copy of the frozen sources (``make release-1.2-src``, in
build/release-1.2/src), and the patched generator then writes the copy's
cases again. The patched model also gives the saturation step of a burst,
which is 1 when a beam part was clipped and 0 otherwise. Its tests number 67.
The ten new tests check the step of the committed cases, a clipped part of
either sign, a part that reaches full scale without clipping (-32,768 at
widths 16 and 18, +32,767 at width 18), the three boundary cases below and
the wrap of the count at 256. The generator writes 11 cases, each with a step
file (``<case>.sat.hex``, one digit, 0 or 1). Seven of the eleven have a
step of 1, and the files of the eight cases above come out byte-identical
to the committed ones. The three new cases have all coefficients zero and
differ only in one column, as listed below.

======================  ==================================================  ====
Case                    Contents                                            Step
======================  ==================================================  ====
``full_scale_exact``    Column 0 holds 42 pulses of I = -4,092 and 22 of    0
                        I = -4,090, so beam 0 leaves at -32,768 without
                        clipping
``full_scale_clipped``  43 pulses of -4,092 and 21 of -4,090, so beam 0 is  1
                        clipped by two LSB
``last_beam_clipped``   A tone on bin 63 of column 127, which clips the     1
                        burst's last beam alone
======================  ==================================================  ====

Release 1.3's testbench patch (section 2) adds one case to the generator,
``ring_reset_shadow``. It holds the samples of ``scene_a`` and the
coefficients that the run of the same name arms. A copy of its R0 with bit
23 inverted turns every odd column by half a turn, so a torn R0 shows in the
beams. The generator then writes 12 cases (48 files), and the case counts of
the model tests are raised to match. The 67 model tests pass on release
1.3's copy (``make model-test-1.3``).

2 Testbench
===========

The testbench (tb/monza_ddp_tb.sv) drives the block through its ports only,
from the specification and the interface document. A beam monitor checks
every output in every cycle: beams against the expected case, indices in
bit-reversed order, zero outputs and metadata while not valid, and a latency
that is the same for every column and equal to the LATENCY register. A ring
master checks every acknowledge and read value. Every run has a watchdog and
starts each burst from idle. The runs are listed below.

==========================  =====================================================
Run                         Checks
==========================  =====================================================
``workload``                Two bursts with a commit and an idle gap between,
                            figures ``burst_cycles`` and ``latency_cycles``
``back_to_back``            Second burst offered during the first (R2)
``core_reset_commit``       Core reset with a commit pending, sample in the first
                            cycle of ``smp_ready`` (R3)
``core_reset_write``        Core reset in mid-write, then a burst without commit
                            against ``scene_a_zero`` (S3)
``core_reset_read``         Core reset in mid-read and between ``beam_meta_last``
                            and the last beam (R9, S2)
``ring_reset``              Ring reset in mid-commit and in mid-write, refused
                            ARM, status reads after release (R6, R7, R8)
``status_reset``            Status reads during and after a core reset (R7, S4)
``ring_protocol``           Register map, refusals, pass-through beats, the
                            seven-beat train while a commit finishes (S1)
``framing``                 Sample without ``smp_first``, ``smp_first`` in
                            mid-burst, framing counter
``fullscale``               ``fullscale_pos``, ``fullscale_neg``,
                            ``column_equal``, ``saturate`` (R1)
``gaps`` (seeds 1 and 2)    Random gaps in ``smp_valid``, ``random_full``
==========================  =====================================================

Release 1.2's testbench is also a patch (eco/release-1.2/bench.patch),
applied to the same copy, where it reads the cases and step files that the
patched model wrote. It expects IDENT 0xDD0002, and every count check also
reads 0xD and expects the sum of the steps of the bursts completed since
the last core reset, modulo 256. The sign-off command takes at most 12
bench runs, so the two ``gaps`` runs are folded into one, which makes room
for ``saturation_count``. The changes to the runs above are listed below.

===========================  ====================================================
Run                          Change in release 1.2
===========================  ====================================================
Reads across a core reset    Status reads refused during the reset and in ring
                             cycles 1 to 4 after its release (1 to 3 in release
                             1.0), acknowledged from the sixth, and a read in
                             the first ring cycle is required
``status_reset``             The read train across a core reset covers 0xD as
                             well, and a read of 0xD during the reset must be
                             refused
``ring_protocol``            0xE and 0xF refused, 0xD reads 0, and writes to 0xD
                             are refused
``gaps`` (seed 1)            One burst with the gaps of seed N and one with
                             those of seed N + 1, the same patterns as release
                             1.0's runs with seeds 1 and 2
===========================  ====================================================

The new run ``saturation_count`` sends the nine bursts below in one
sequence. After each reset it reads 0xD in every ring cycle, and before the
count step of each complete burst it reads BURST_COUNT and SATURATION_COUNT
while the last column leaves, when both must still hold the values of the
burst before. The table gives the counts after each burst, and after the
reset for burst 4.

=====  ======================  ==========================================  ===========  ================
Burst  Case                    Event                                       BURST_COUNT  SATURATION_COUNT
=====  ======================  ==========================================  ===========  ================
1      ``saturate``                                                        1            1
2      ``scene_b``                                                         2            1
3      ``fullscale_neg``       Ring reset at column 64                     3            2
4      ``saturate``            Core reset at column 100, after beams at    0            0
                               full scale have left, so the burst is cut
5      ``scene_a_zero``        Samples of ``scene_a`` on the coefficients  1            0
                               that the core reset cleared
6      ``saturate``                                                        2            1
7      ``full_scale_exact``    Beam 0 leaves at -32,768 unclipped          3            1
8      ``full_scale_clipped``  Beam 0 clipped by two LSB                   4            2
9      ``last_beam_clipped``   The last beam alone clipped                 5            3
=====  ======================  ==========================================  ===========  ================

Release 1.3's testbench is a third patch (eco/release-1.3/bench.patch).
Make applies it after release 1.2's patches and release 1.3's RTL change,
in build/release-1.3/src (``make release-1.3-src``). The new run
``ring_reset_shadow`` takes one of the 12 bench runs, so ``framing`` now
runs after ``gaps`` in the same simulation. The plusarg ``+next=framing``
starts it once ``gaps`` has ended, from both resets again and with the
bench's burst counts cleared. Release 1.3's ring node reads the
core-in-reset flag only through one ring-clock register, so a status read at
the first ring edge after ``rst_n`` falls is still acknowledged, with the
counts from before the reset (Monza-DDP interface, section 4.4). The changes
to the runs of release 1.2 are listed below.

===========================  ====================================================
Run                          Change in release 1.3
===========================  ====================================================
Reads across a core reset    A status read at the first ring edge after
                             ``rst_n`` falls is required, and it must be
                             acknowledged with the value from before the reset
                             (table below). From the second edge, reads are
                             refused during the reset and in ring cycles 1 to 4
                             after its release and acknowledged from the sixth,
                             as in release 1.2. The reset falls 0.2 to 1.2 core
                             cycles after the falling ring edge at which the
                             train drives its first read, so that this read
                             meets the first ring edge after ``rst_n`` falls
``gaps`` (seed 1)            Shares its run with ``framing`` (``+next``)
``framing``                  Runs after ``gaps``, from both resets again
===========================  ====================================================

The read at the first ring edge after ``rst_n`` falls expects the values
below, which the bench knows from before the reset.

=====================  ============================  ========================================
Run                    Register                      Value before the reset
=====================  ============================  ========================================
``core_reset_commit``  COMMIT_COUNT                  0, ARM set and no burst started
``core_reset_write``   COMMIT_COUNT                  1
``core_reset_read``    COMMIT_COUNT                  1
``status_reset``       STATUS, then each count       0. The core is idle before the first
                                                     reset, and each later reset follows one
                                                     that cleared the counts
``saturation_count``   SATURATION_COUNT              2, from bursts 1 and 3
=====================  ============================  ========================================

The new run ``ring_reset_shadow`` covers shadow writes that meet a ring
reset (Monza-DDP interface, section 5). It commits the coefficients of the
case ``ring_reset_shadow`` and offers its burst from idle. A ring reset of
20 ns is placed around a ring edge that falls between 2 ns after the core
edge before the planned burst start and 0.5 ns before the start, and a write
of R0 with bit 23 inverted meets that edge. The burst must start in the
planned core cycle, take the commit and leave with the armed set. The six
shadow registers must then read the armed values and COMMIT_COUNT must read
1, and ARM is refused. The run then writes the inverse of each shadow
register at every ring edge of a ring reset and at the two edges after its
release, in three passes that start two registers apart, so that every
register meets both edges after a release once. The written mask must stay
clear, every shadow register must keep its value, and ARM is refused.

CI (``make ci``) runs the bench of each RTL through the sign-off command.
``make function`` runs release 1.0's with ``--only
lock,design,bench,coverage,mutants``, and ``make function-1.2`` builds the
patched copy and runs release 1.2's with ``--only design,bench``, into
build/signoff-function-1.2. ``make function-1.3`` does the same for release
1.3, into build/signoff-function-1.3.

3 Planted faults
================

The design review's findings R1 to R4 and S1 to S3 are planted back into the
RTL as faults, one patch each under tests/faults, and are listed as
``[[fault]]`` entries in the sign-off configuration. The faults check of the
sign-off command applies each patch to a copy of the project and passes only
when the bench run named for it fails there. The faults are listed below.

===========================  =======  ======================================  =====================
Fault                        Finding  Planted change                          Caught by
===========================  =======  ======================================  =====================
``r1_steer_guard_bit``       R1       Steering CORDIC x and y registers W     ``fullscale``
                                      bits wide, without the guard bit
``r1_range_guard_bit``       R1       Range CORDIC x and y registers W + 3    ``fullscale``
                                      bits wide, without the guard bit
``r2_ready_in_full``         R2       FULL accepts samples again              ``back_to_back``
``r3_ready_after_reset``     R3       Writer gates and ``smp_ready`` follow   ``core_reset_commit``
                                      ``smp_valid`` without its register
``r4_ready_before_gates``    R4       ``smp_ready`` no longer waits for the   ``workload``
                                      writer and buffer gates
``s1_mask_kept_at_commit``   S1       The written mask is cleared only by     ``ring_protocol``
                                      the ring reset
``s2_beam_valid_unreset``    S2       ``beam_valid`` has lost its reset       ``core_reset_read``
``s3_coefficients_unreset``  S3       The active coefficients have lost       ``core_reset_write``
                                      their reset
===========================  =======  ======================================  =====================

Release 1.2's sign-off configuration plants its faults in the patched copy.
For each fault, make builds the copy again with the fault as one more patch
(``RELEASE_1_2_FAULT``), and the faults check runs the bench there. The
configuration holds the eight faults above and three of its own. S2's patch
is written again against the patched corrector, where the saturation bit's
register follows ``beam_valid``, as s2_beam_valid_unreset_1_2.patch, because
release 1.0's patch does not apply there. The three new faults are listed
below.

==========================  =======  ========================================  ======================
Fault                       Finding  Planted change                            Caught by
==========================  =======  ========================================  ======================
``rel12_count_per_sample``  None     SATURATION_COUNT steps on every beam      ``saturation_count``
                                     with a saturated part, not once a burst
``rel12_count_unreset``     None     SATURATION_COUNT has lost its core reset  ``saturation_count``
``v1_full_scale_marked``    V1       The saturation bit marks every part that  ``saturation_count``
                                     leaves at 32,767 or -32,768, clipped or
                                     not
==========================  =======  ========================================  ======================

Release 1.3's sign-off configuration plants release 1.2's eleven faults and
one of its own in release 1.3's copy (``RELEASE_1_3_FAULT``). Release 1.3's
patch rewrote the sequencer comment that S3's patch takes as context, so
S3's patch no longer applies there. It is written again against the
patched sequencer as s3_coefficients_unreset_1_3.patch, with the same
change. The new fault is listed below.

==============================  =======  ====================================  =====================
Fault                           Finding  Planted change                        Caught by
==============================  =======  ====================================  =====================
``rel13_shadow_load_in_reset``  None     The shadow clock gates open on write  ``ring_reset_shadow``
                                         beats while the ring node is in
                                         reset
==============================  =======  ====================================  =====================

4 Scan shift and four-state simulations
=======================================

The scan shift simulation (``make scan-shift``) runs on the netlist of a
stitched or final database, in Icarus with the kit's cell models and no
delays. It first traces each chain from ``scan_in`` through buffers and
inverters to ``scan_out``. Every scan flop must be on a chain, with its scan
enable on the buffer tree of ``scan_en``. The traced chains must then equal
the scan chain file that the stitch stage wrote into the same build folder
(build/monza_ddp/3_2_stitch_scan_chains.txt). The design name, each chain's
ports, length and inversion, every flop in shift order with its clock, and
each lockup latch with its position and clock are compared. The simulation
holds ``scan_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` at the values
of the file, runs both clocks at 25 MHz in phase, and shifts a walking and a
random pattern, each one bit longer than the longest chain, through every
chain. Each bit must appear at its ``scan_out`` after exactly the chain's
length.

The four-state simulation (``make four-state``) runs the RTL in Icarus from
inputs that start unknown. It fails if a control output is X or Z once its
domain's reset synchronizer has released it, through idle, ring traffic and
the start of a burst.

Each of these checks has a twin that passes only if the check rejects a bad
input, as listed below.

==============================  ==================================  ==================================
Target                          Bad input                           Expected result
==============================  ==================================  ==================================
``make scan-shift-fails``       Netlist with the scan input of      The trace ends chain 2 early, and
                                chain 2 flop 600 tied low           the shift fails on chain 2
``make scan-chain-file-fails``  Chain file with flops 600 and 601   The file comparison fails (2 of
                                of chain 1 swapped                  1,338 positions differ) while the
                                                                    shift passes
``make four-state-fails``       RTL whose ``beam_valid`` has lost   ``beam_valid`` is unknown after
                                its reset                           reset
``make check-ports-fails``      Release 1.0's layout and views,     Pin capacitance (``smp_first``
                                whose three far inputs the ECO of   203.4 fF) and first cell distance
                                release 1.1 buffers                 (``smp_first`` 1,228.0 um) fail
``canonical-netlist-fails``     Yosys's own synthesis netlist       The order check fails (62 of the
(make target)                   (1_2_yosys.raw.v), before its       62 pass-through buffers of the
                                buffers are put in canonical order  last block out of order); CI runs
                                                                    it
==============================  ==================================  ==================================

The canonical order check (scripts/canonical_netlist.py ``--check``) runs
in every synthesis, after the buffers are renamed, and stops make if the
netlist is not in canonical order. Its reason is given in the record of
run F10 (runs/signoff_f10.rst, section 2).

The port pin check (``make check-ports``, scripts/check_ports.py) measures
release 1.1's final database and views. It reads each input's pin
capacitance from the slow timing model (at most 20 fF), the distance from
each input pin to every cell input on its net and from each output pin to
its driver (at most 50 um, Manhattan, pin centre to pin centre), and the
worst hold from each input at fast in ``func`` and ``shift``. Hold is timed
by OpenSTA alone on the views' netlist and fast SPEF, once with the
hand-off constraints as written (the ``sg13g2_buf_4`` driver) and once with
every ``set_driving_cell`` removed; it must not be negative. Inputs whose
hold the constraints leave untimed (the resets' hold is a false path,
``scan_mode`` and ``scan_en`` are constants, ``scan_in`` is idle in
``func``) are listed in a note. A missing file, a timer error or warning,
or an input that the timer does not report fails the check.

Release 1.2 has its own set of these checks (``make signoff-1.2-checks``),
which ``make signoff-1.2`` runs beside the sign-off command on release
1.2's configuration. Each reads the ECO's build folder (build/release-1.2)
or the patched copy, as listed below. The twins that must reject a bad
input are not repeated for release 1.2.

===============================  ============================  ========================================
Check                            Target                        Input of release 1.2
===============================  ============================  ========================================
Floorplan                        scripts/check_floorplan.tcl   Final database of the ECO
Four-state simulation            ``make four-state-1.2``       Patched RTL
Scan shift with the chain file   ``make scan-shift``           Final netlist of the ECO, and the scan
                                                               chain file that the ECO writes beside it
Idle power                       ``make idle-power``           Final netlist and parasitics of the
                                                               ECO, with the patched testbench
Clock tree                       ``make clock-tree``           Final database and parasitics of the ECO
Port pins                        ``make check-ports-1.2``      Final database and views of the ECO
Views                            ``make views-check-1.2``      Views of the ECO against the sign-off
                                                               command's figures, after its run
===============================  ============================  ========================================

5 Results
=========

The figures below name their run. d816140 is ``signoff run --only
lock,design,bench`` and ``--only coverage,mutants`` on the frozen RTL. F4 is
the whole sign-off run of release 1.0 on a clean checkout of 93165e0 (record
of run F4, section 4), which repeated every figure of d816140, and held the
faults check and the scan chain file comparison as part of a whole run for
the first time. The faults check had run before as ``signoff run
signoff/monza_ddp.toml --only lock,design,bench,faults`` on the commit that
added the faults (8ef3cf0) and again on 424addc (236 s). The scan chain
file was first written by the stitch stage run again on F2's placed
database, whose stitched database came out byte-identical to F2's (sha256
a5848c93), and was compared with F2's stitched and final netlists.

=================================  ===========================================  ==============
Item                               Result                                       Run
=================================  ===========================================  ==============
Bench runs                         12 of 12 pass, 2.8 s of simulation in F4     d816140, F4
``burst_cycles``                   8,296 (limit 8,320)                          d816140, F4
``latency_cycles``                 102 on every column (limit 113)              d816140, F4
Line coverage                      99.8% (451 of 452)                           d816140, F4
Branch coverage                    99.0% (189 of 191)                           d816140, F4
Mutants over all modules           30 of 30 caught                              d816140, F4
Control mutants                    19 of 20 caught                              d816140, F4
Gate-level simulation              12 runs on the synthesized and the final     F4
                                   netlist, each from three random starts and
                                   from all ones
Planted faults                     8 of 8 caught by their bench runs            8ef3cf0, 424addc, F4
Four-state simulation              No control output unknown after reset        F4
Scan shift, final netlist          Four chains traced and shifted               F4
Scan shift with the chain file     Chains of 1,337, 1,338, 1,338 and 1,338      F2 netlists, F4
                                   flops, none inverted, two lockup latches
                                   in chain 3, all 5,351 scan flops on a
                                   chain, file matched, 2,678 bits at each
                                   ``scan_out`` after exactly its length, on
                                   the stitched and the final netlist
Swapped chain file                 Rejected on both netlists (chain 1 flop      F2 netlists
                                   600, 2 of 1,338 positions differ), shift
                                   passed
Port pins, release 1.1             77 inputs at most 13.0 fF and within 41.0    E3, F5, F6
                                   um of their first cell, 89 outputs within
                                   49.4 um of their driver, hold from every
                                   input at least +0.064 ns at fast without
                                   a driver and +0.072 ns with one
Port pins, release 1.0             Rejected: ``smp_first`` 203.4 fF and         F3 (working
                                   1,228.0 um, ``smp_valid`` 88.3 fF and        build)
                                   792.8 um, ``ring_in_addr[2]`` 56.0 fF and
                                   292.3 um
=================================  ===========================================  ==============

The faults check ran in both releases' configurations in F5 and again in
F6, and the scan shift simulation with the chain file on release 1.1's
final netlist too (records of runs F5 and F6). In F6 every check of the
table that ``make signoff`` runs passed for both releases, with the same
counts as above.

Release 1.2's figures come from runs of the sign-off command on
signoff/monza_ddp_1_2.toml and from the model tests, on the patched copy.
Each sign-off run has its own folder under build/, which the tables name.
rel12_e/so is ``--only design,bench`` on the copy of commit 1fdad41.
rel12_b/so_cov is ``--only coverage,mutants`` on the copy before the three
boundary bursts were added to the testbench. The model tests ran under
pytest on a copy of the patched sources in rel12_f. The other checks of
release 1.2 are left to its whole runs, F7 and F10, whose records give their
figures.

=================================  ===========================================  ==============
Item                               Result                                       Run
=================================  ===========================================  ==============
Design check                       14 of 14 items pass                          rel12_e/so
Bench runs                         12 of 12 pass (16 of 16 items, 44 s), with   rel12_e/so
                                   4.35 s of simulation together, of which
                                   ``saturation_count`` took 1.16 s
``burst_cycles``                   8,296 (limit 8,320)                          rel12_e/so
``latency_cycles``                 102 on every column (limit 113)              rel12_e/so
Line coverage                      99.79% (476 of 477, against 451 of 452 in    rel12_b/so_cov
                                   release 1.0)
Branch coverage                    99.015% (201 of 203)                         rel12_b/so_cov
Mutants over all modules           30 of 30 caught                              rel12_b/so_cov
Control mutants                    19 of 20 caught, survivor 94                 rel12_b/so_cov
Model tests                        67 of 67 pass                                rel12_f
Cases                              11 written, the eight of release 1.0         release-1.2/src
                                   byte-identical to the committed ones
=================================  ===========================================  ==============

The uncovered line and the two uncovered branches are those of release 1.0
(section 6), and the surviving mutant is its mutant 94.

Each new fault of release 1.2 was planted on its own in the copy and made
the run ``saturation_count`` fail in a ``--only design,bench`` run, in the
folders rel12_b/so_fault_rel12_count_per_sample,
rel12_b/so_fault_rel12_count_unreset and rel12_e/so_fault_v1. The first
two ran on the testbench before the three boundary bursts were added. The
first mismatch of each is given below.

==========================  ============================================================
Fault                       First mismatch of ``saturation_count``
==========================  ============================================================
``rel12_count_per_sample``  SATURATION_COUNT while the last column leaves reads
                            0000d2, expected 000000
``rel12_count_unreset``     Status offset d reads 000002 after core reset, expected
                            000000
``v1_full_scale_marked``    SATURATION_COUNT (offset d) reads 000002, expected 000001
==========================  ============================================================

A faults check of the release 1.2 configuration before V1 (so12_faults)
caught the seven faults of R1 to R4, S1 and S3 and both count faults by
their runs. There, S2's patch of release 1.0 did not apply to the patched
copy, which is why it was written again. Its first copy left
``beam_valid``'s reset in, and the faults check of trial E8 (SO17) found
that no run failed on it; the copy now removes the reset as the original
does. The faults check with all eleven faults then passed 11 of 11 in
SO18, in F7's SO21 and in the release run SO22 (runs/signoff_f7.rst),
and in F10's SO25 (runs/signoff_f10.rst).

Release 1.3's figures come from run F12's sign-off run SO36 on
signoff/monza_ddp_1_3.toml (runs/signoff_f11.rst), and the model test
count from ``make model-test-1.3`` in the CI run on commit 12944c4.

=================================  ===========================================
Item                               Result
=================================  ===========================================
Design check                       14 of 14 items pass
Bench runs                         12 of 12 pass (16 of 16 items)
``burst_cycles``                   8,296 (limit 8,320)
``latency_cycles``                 102 on every column (limit 113)
Coverage                           99.79% of lines (476 of 477), 99.015% of
                                   branches (201 of 203)
Mutants                            30 of 30, control 19 of 20 (survivor 94)
Faults                             12 of 12 caught by their named runs
Gate-level simulation              24 of 24 items pass
Model tests                        67 of 67 pass
Cases                              12 written
=================================  ===========================================

Release 1.0's S3 patch does not apply to the copy, so its release 1.3
version is planted instead. The first mismatch of the two faults that are
new to release 1.3's copy, in SO36's faults check, is given below.

===============================  =====================  ==================================
Fault                            Run                    First mismatch
===============================  =====================  ==================================
``s3_coefficients_unreset``      ``core_reset_write``   ``scene_a_zero`` column 0 position
(release 1.3's patch)                                   0: beam b312 008a, expected 0876
                                                        fdf4
``rel13_shadow_load_in_reset``   ``ring_reset_shadow``  Shadow register after a write in
                                                        the ring reset (offset 3) reads
                                                        e00000, expected 600000
===============================  =====================  ==================================

The read at the first ring edge after ``rst_n`` falls was checked against
two changes to a scratch copy of release 1.3's ring node, which are not kept
as fault patches. With ``core_running`` put back into the status read
guard, as in release 1.2, five runs failed, ``core_reset_commit`` first with
"status read at offset 9 refused at the first ring edge after rst_n falls".
With COMMIT_COUNT read as zero once the core-in-reset flag is low,
``core_reset_write`` and ``core_reset_read`` failed with "status offset 9
reads 000000 at the first ring edge after rst_n falls, expected 000001".

6 Misses and weaknesses
=======================

The items below are not covered, or are covered only in part.

* Control mutant 94 survives. It inverts bit 5 of the corrector's column
  count increment. The count then runs 0, 33, 2, 35 and so on, and is zero
  exactly when the true count is, which is the only use of the count (it
  restarts the per-column phase sums). The mutant changes no output, but the
  tool's proof did not decide it in its time limit, so it stands as a
  survivor.
* The default branch of the sequencer's state decoder is not reached, because
  no input leads to an unused state code.
* The scan-mode bypass of ``ddp_reset_sync`` is not reached by the RTL
  bench, because the bench runs in functional mode. The scan shift
  simulation selects the bypass with ``scan_mode`` high, but holds both
  resets high as the scan chain file gives them, so no reset passes through
  it there either. It does not count towards coverage.
* The scan shift simulation reads the clock records of the scan chain file
  but does not compare them. It runs both clocks at its own 40 ns without
  delays, so the shift timing rests on the shift mode constraints.
* The scan chain file is checked against the netlist of its own build
  folder, so the comparison shows that the file describes the chains as
  built, not that a tester reads it correctly.
* S4 (a torn Gray sample at a core reset) cannot be shown in a zero-delay
  simulation. The bench checks the refusal window, and the protection rests
  on the structure of specification section 5.
* The RTL bench does not check ``scan_out``, which is tied low before
  stitching and is covered on netlists by the scan shift simulation. It
  does not check in-window beats that arrive with ``ring_in_ack`` already
  high.
* Only R1 to R4 and S1 to S3 are planted as faults. R5 to R9 and S4 rest on
  their bench runs passing, with no fault to show that the run would catch
  a return of the finding.
* Gate-level simulation, equivalence and the other netlist checks ran on the
  final layout of run F4 and passed. They hold scan off, so the scan paths
  are covered by the scan shift simulation alone.

Release 1.2 adds the items below.

* No bench run reaches the wrap of SATURATION_COUNT from 255 to 0, which
  needs 256 saturating bursts (4.2 million core cycles). The wrap is held
  by a model test alone.
* No bench run places a core reset in the three cycles between a burst's
  last beam and its count step. The core reset of ``saturation_count``
  comes at column 100.
* At DATA_WIDTH 16 an unclipped beam part is always even, so +32,767 cannot
  leave without clipping. Only -32,768 unclipped is covered in simulation
  (``full_scale_exact``), and +32,767 unclipped by a model test at width 18.
* A torn Gray sample of SATURATION_COUNT at a core reset cannot be shown in
  a zero-delay simulation, as for S4. The protection rests on the structure
  of specification section 5.
* ``make function-1.2`` in CI runs design and bench only. Coverage and
  mutants of release 1.2 run in its sign-off runs (SO21 in F7: 99.79% of
  lines, 99.015% of branches, mutants 30 of 30 and 19 of 20 in control;
  SO25 in F10: the same figures). The patched model's tests run in ``make model-test-1.2``, which CI runs
  beside release 1.0's ``make model-test``.
* In the copy, the model test that compares the cases with a fresh
  generation compares the patched generator with itself, because make has
  just written the copy's cases with it. The eight cases of release 1.0 were
  compared with the committed files separately.
* The faults of release 1.2 are planted in the patched copy by make, and
  the S2 copy for the patched corrector had to be written again once
  (section 5).

Release 1.3 adds the items below.

* Each core reset beside a read train falls 8 to 18 ns before the ring edge
  that serves the first read after it, never just before that edge. In a
  zero-delay simulation the answer at that edge does not depend on the
  distance, because the node decides it from a register.
* At the first ring edge after ``rst_n`` falls, STATUS, BURST_COUNT and
  FRAMING_ERRORS are read only in ``status_reset``, where their values
  before the reset are zero. A value other than zero is checked at that
  edge for COMMIT_COUNT and SATURATION_COUNT alone (section 2).
* The torn status read of releases 1.0 to 1.2 cannot be shown in a
  zero-delay simulation. The structure that prevents it in release 1.3 is
  checked on the layout by ``make flag-fanout-1.3``, which also rejects
  release 1.2's layout (runs/signoff_f11.rst, section 4).
