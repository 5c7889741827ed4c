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
==============================  ==================================  ==================================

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
