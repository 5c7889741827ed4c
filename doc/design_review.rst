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

2 Release 1.2 change
====================

Release 1.2 adds SATURATION_COUNT at ring offset 0xD and sets IDENT to
0xDD0002 (specification, section 3.4, and Monza-DDP interface, sections 4.2,
4.4 and 4.6). The count is a new crossing from the core to the ring domain.
The change was reviewed against the requirements, the specification and the
interface document, from the patched RTL and model and from short simulations
of the patched copy. These drove bursts made with the reference model at zero
coefficients, checked the saturation bit of every beam against the model's
clipping, and read the ring in every ring cycle around each reset. They ran in
Verilator at five phases of the ring clock against the core clock, and one
saturating burst ran in Icarus with four-state values. The release 1.2 bench
was also run on the patched copy, and every run passed.

No fault of the RTL, the model or the specification was found. The one
finding concerns the test cases.

2.1 Findings
------------

The finding is listed below in the format of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The eight cases either clip beam parts or keep every part below full
       scale, so they cannot tell a clipped part from one that leaves as
       -32,768 without clipping, which must not count (interface, section
       4.6). A design whose saturation bit marks full-scale outputs passes
       every run of the release 1.2 bench. That design counts a burst whose
       column 0 holds 42 pulses of I = -4,092 and then 22 of I = -4,090 (Q,
       all other samples and the coefficients zero). Its beam 0 leaves as
       -32,768 unclipped, and SATURATION_COUNT reads one too many.
     - Minor
     - Three cases from the case generator: that burst (``full_scale_exact``,
       step 0), the same burst with 43 pulses of -4,092, whose beam 0 is
       clipped by two LSB (``full_scale_clipped``, step 1), and a burst in
       which only the last beam is clipped (``last_beam_clipped``, step 1),
       because the last beam's bit sets the flag only two edges before the
       count step. The full-scale marking is planted as a fault that the
       run must catch.
     - Bench ``saturation_count`` (the three bursts), fault
       ``v1_full_scale_marked``

2.2 Cases without a fault
-------------------------

The cases below were worked through the patched RTL and gave the outcome that
the specification and the interface document state.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Covered by
   * - Saturation on the last beam alone (column 127, index 63), on the first
       beam alone (column 0, index 0), and on 256 parts of 128 beams
     - Each burst counts one. The last beam's bit sets the flag at the edge
       that ends its cycle, two edges before the count step, which comes
       three cycles after the beam.
     - Bench ``saturation_count`` (saturation spread over the burst, and
       the bursts ``full_scale_clipped``, first beam alone, and
       ``last_beam_clipped``, last beam alone, added for V1)
   * - Two saturating bursts back to back, then a clean burst and the two
       boundary bursts of V1
     - SATURATION_COUNT reads 2 after the pair and 4 after the six bursts,
       BURST_COUNT 6. The flag is cleared at each count step.
     - Bench ``saturation_count`` (bursts in sequence)
   * - Core reset alone in the read of a burst whose first beam saturated
       (beam 4,000), and one and two cycles after the saturated last beam of
       a burst, before its count step
     - Both counts read 0, and the next saturating burst counts one in each.
     - Bench ``saturation_count`` (reset in column 100 only)
   * - Read of 0xD in every ring cycle around a core reset
     - Refused, with the data unchanged, during the reset and in ring cycles
       1 to 4 after the release. Acknowledged with 0 from cycle 5.
     - Bench ``status_reset`` and ``saturation_count``
   * - Ring reset alone in the read of a saturating burst, and a ring reset
       of 20 ring cycles across the count step
     - The core counts are not changed, and the burst counts in both
       registers. Reads of 0xD are dropped in ring cycles 1 and 2, refused in
       3 to 8 and acknowledged with the core's count from cycle 9.
     - Bench ``saturation_count`` and ``ring_reset``
   * - Core reset pulses of 3 ns at ten phases of the ring cycle, with the
       count at 2 (Gray 11)
     - Every acknowledged read after the assertion returned 0, and every read
       from the sixth ring cycle after the release was acknowledged.
     - Bench ``status_reset``. A torn sample cannot show in zero-delay
       simulation, and the new bits rest on the structure of S4.
   * - Gray copy against a count step, and the wrap from 255 to 0
     - The count steps at most once a burst, more than 16,000 core cycles
       apart, and its copy is a register of the Gray code, so each step
       changes one bit. The wrap changes bit 7 alone (0x80 to 0x00). After
       257 saturating bursts 0xD read 255, 0 and 1, and no change of the copy
       or of the ring's first stage moved more than one bit. The core reset
       clears the copy in one step of several bits, which the core-in-reset
       flag covers as for the other counts, and its release changes no bit.
     - No bench run, since the wrap takes 4.2 million core cycles
   * - Clocks, resets and scan of the new registers
     - In the synthesized netlist of the patched copy the flag, the count and
       its Gray copy (17 flops) are on the free core clock, and the
       saturation bit is on the gated corrector clock, all with the core
       reset. The bit is cleared two cycles before that gate closes at the
       end of DRAIN, and it was never high without a beam. The 24 new ring
       flops (two synchronizer stages and the read register for 8 bits) are
       on ``ring_clk`` with the ring node's reset. In ``func`` no gate enable
       or scan input can change the count.
     - Four-state check on the patched copy. Scan replacement, stitching and
       the scan shift run of the ECO's chains were not checked.
   * - Status read guard, IDENT and the unimplemented offsets
     - 0xD is refused under the same condition as 0x7 to 0xA. IDENT reads
       0xDD0002. Reads and writes of 0xE and 0xF and writes of 0xC and 0xD
       are refused with the data unchanged.
     - Bench ``ring_protocol`` and ``status_reset``
   * - Model and cases
     - The saturation bit of every beam above matched the model's clipping.
       The model tests pass on the patched model, and the generator gives a
       step of 1 for seven of the eleven cases of release 1.2.
     - Model tests
   * - Crossing constraints
     - The maximum delay from the sequencer's Gray registers to the first
       synchronizer stages matches the new flops of the patched netlist by
       name, and the release 1.2 crossing configuration lists the new source.
     - Crossings check of the sign-off command on the release 1.2 layout,
       not run in this review
