=========================
Monza-DDP design review
=========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan added the
cases S1 to S4. Each finding is listed below with its failing case, its
severity, the fix and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) and are described in the testbench. The
findings R1 to R4 and S1 to S3 are also planted back into the design as
faults, named in the table beside the run that catches them. The faults
check of the sign-off command applies each one (a patch under tests/faults)
to a copy of the project and passes only when that bench run fails there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Full-scale samples (I = Q = 32,767 or -32,768) rotated by an eighth
       of a turn reach 76,300 LSB inside the steering CORDIC, above the
       65,536 that one guard bit holds. The corrector wraps alike on a column
       of 64 equal full-scale samples.
     - Serious
     - Each CORDIC's x and y registers carry one integer bit more than its
       output word. The specification (section 2.8) bounds every point.
     - Model tests on ``fullscale_pos``, ``fullscale_neg`` and
       ``column_equal``; bench ``fullscale`` (faults
       ``r1_steer_guard_bit`` and ``r1_range_guard_bit``)
   * - R2
     - ``smp_ready`` stayed high after the 8,192nd sample, so a next burst
       could start and commit before the full one was read.
     - Serious
     - FULL state. ``smp_ready`` falls at the edge that accepts the last
       sample and stays low through FULL, READ and DRAIN.
     - Bench ``back_to_back`` (fault ``r2_ready_in_full``)
   * - R3
     - A burst right after a core reset missed a pending commit, because the
       request synchronizer was still refilling.
     - Serious
     - ``smp_ready`` stays low for at least three cycles after the release.
     - Bench ``core_reset_commit`` (fault ``r3_ready_after_reset``)
   * - R4
     - The first sample of a burst from idle met a stopped writer clock.
     - Serious
     - ``smp_ready`` is raised only while the writer and buffer gates are
       open, and the gates open on a registered ``smp_valid``.
     - Every bench burst starts from idle and is checked bit-exact
       (fault ``r4_ready_before_gates``, caught by ``workload``)
   * - R5
     - The read step takes three cycles, not two, so the planned latency was
       one short.
     - Minor
     - Read issue is the cycle with the address on the macro pins, and
       ``beam_meta_valid`` marks it. L is 102.
     - Bench ``workload`` (``latency_cycles``, equal for every column)
   * - R6
     - A ring reset cannot undo a copy that the core has begun.
     - Minor
     - COMMIT_COUNT in the core, readable over the ring.
     - Bench ``ring_reset``
   * - R7
     - Status reads around either reset returned stale or torn counts.
     - Minor
     - Status reads are refused during a core reset and while the ring
       synchronizers refill.
     - Bench ``ring_reset`` and ``status_reset``
   * - R8
     - A ring reset during a shadow write could leave a torn coefficient that
       a later ARM commits.
     - Minor
     - Written mask, cleared by the ring reset. ARM needs all six bits.
     - Bench ``ring_reset``
   * - R9
     - A core reset leaves metadata without its beams.
     - Minor
     - The range-FFT block takes a burst only when 64 valid beams follow the
       delayed ``beam_meta_last`` (interface, section 4.5).
     - Bench ``core_reset_read``
   * - R10
     - The size ceiling of 64,000 cells allows three times the estimate.
     - Minor
     - No change. The ceiling is a ceiling, and the cell count of every
       synthesis is recorded.
     - Run table in runs/
   * - R11
     - The SRAM read and hold budgets left out the clock derate and slews.
     - Minor
     - SRAM clock pins hang on their bank's branch of the register tree.
       About 720 hold cells are budgeted.
     - Clock tree runs C1, C3, C6 and C10 in runs/: SRAM read slack
       1.031 ns, 0.768 ns, 1.940 ns and 2.029 ns at the slow corner, 150,
       242, 150 and 169 cells added by repair after the tree; hold met at
       every corner in the sign-off runs F1, F2 and F4
   * - R12
     - The outline was sized before scan replacement, giving 55.4% in place
       of 53%.
     - Minor
     - The outline was computed from the scan-replaced netlist at RTL
       freeze, and the flow now takes it as fixed settings.
     - Floorplan check in CI
   * - R13
     - The reset bypass of scan mode fails the reset crossing rule in shift.
     - Minor
     - The reset crossing entries are limited to ``func``, and ``shift`` has
       entries of its own.
     - Crossings check of the sign-off command on the routed layouts R1,
       F1, F2 and F4 (passes in ``func``; ``shift`` only shifts the chains)
   * - S1
     - Shadow writes and ARM in seven consecutive ring cycles while a commit
       finishes: S0 and S1 are refused, the rest and ARM accepted, and a mix
       of old and new coefficients is committed.
     - Serious
     - The written mask is also cleared when the synchronized acknowledge
       drops the request, so each ARM needs six writes since the last commit.
     - Bench ``ring_protocol`` (fault ``s1_mask_kept_at_commit``)
   * - S2
     - A core reset between ``beam_meta_last`` and the last beam leaves a
       burst with first and last metadata but missing beams.
     - Minor
     - The completeness rule counts 64 valid beams after the delayed
       ``beam_meta_last``.
     - Bench ``core_reset_read`` (fault ``s2_beam_valid_unreset``)
   * - S3
     - The active coefficients after a core reset were not defined.
     - Minor
     - The core reset clears them and COMMIT_COUNT. The controller commits
       again before the next burst.
     - Bench ``core_reset_write`` (burst after the reset against
       ``scene_a_zero``; fault ``s3_coefficients_unreset``)
   * - S4
     - A core reset clears the Gray commit count in one step of several
       bits, and a ring sample at that moment can read a count that never
       existed.
     - Minor
     - The core-in-reset flag is set asynchronously and released three ring
       cycles late, and the counts pass one more ring register, so the flag
       covers every torn sample.
     - Bench ``status_reset`` (zero-delay simulation cannot show a torn
       sample, so this rests on the structure in specification section 5)
