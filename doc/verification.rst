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

3 Results
=========

The figures below come from ``signoff run --only lock,design,bench`` and
``--only coverage,mutants`` on commit d816140.

=================================  =====================================
Item                               Result
=================================  =====================================
Bench runs                         12 of 12 pass, 3.2 s of simulation
``burst_cycles``                   8,296 (limit 8,320)
``latency_cycles``                 102 on every column (limit 113)
Line coverage                      99.8% (451 of 452)
Branch coverage                    99.0% (189 of 191)
Mutants over all modules           30 of 30 caught
Control mutants                    19 of 20 caught
=================================  =====================================

4 Misses and weaknesses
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
  simulation (``make scan-shift``) holds ``scan_mode`` high on the final
  netlist, but it checks only the shifted pattern at ``scan_out`` and does
  not count towards coverage.
* S4 (a torn Gray sample at a core reset) cannot be shown in a zero-delay
  simulation. The bench checks the refusal window, and the protection rests
  on the structure of specification section 5.
* ``scan_out`` and in-window beats that arrive with ``ring_in_ack`` already
  high are not checked.
* Gate-level simulation, equivalence and the other netlist checks ran on the
  final layout of run F2 (runs/signoff_f2.rst) and passed; they hold scan
  off, so the scan paths are covered by the scan shift simulation alone.
