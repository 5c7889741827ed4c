==========================================
Monza-DDP delay-Doppler azimuth processor
==========================================

1 Design
========

Monza-DDP is the delay-Doppler azimuth processor of the SAR radar altimeter
payload ASIC. It is hardened as one flat IHP SG13G2 block, ``monza_ddp``,
clocked at 103 MHz (9.71 ns). The altimeter transmits closed bursts of 64
pulses, and the deramp front end delivers 128 complex samples per pulse. The
block stores a burst row by row in a corner-turn buffer of eight 1024x32
SRAMs, then reads it column by column at one sample per cycle. Each column of
64 pulses is rotated by a steering phase that is quadratic in the pulse
number, transformed by a 64-point delay-feedback FFT and rotated again by a
slant-range phase that is quadratic in the beam index. The 64 beams of each
column leave on the east edge in bit-reversed order, tagged with their index.
Six coefficients per burst arrive over a register ring on a 25 MHz clock that
is asynchronous to the core clock.

The block sits between the deramp front end (west) and the range-FFT block
(east). It is busy for about 16,500 cycles of each burst and is clock-gated
for the rest. The ports, the ring protocol and the register map are given in
the interface document (Monza-DDP interface, all sections).

The block has three releases, which differ as listed below. The IDENT
register of the ring tells them apart.

=======  ==========  ==============================================================
Release  IDENT       Change
=======  ==========  ==============================================================
1.0      0xDD0001    RTL frozen at commit d816140 (section 6.1)
1.1      0xDD0001    Buffers at three input pins, added by ECO on release 1.0's
                     layout. The logic is that of release 1.0.
1.2      0xDD0002    SATURATION_COUNT at ring offset 0xD (section 3.4), added by a
                     functional ECO
=======  ==========  ==============================================================

Unless a section names a release, it holds for all three.

2 Data path
===========

2.1 Units
---------

The units below are instantiated once each under the top ``monza_ddp``.

=============================  =======================  ==============================================
Unit                           Module                   Function
=============================  =======================  ==============================================
Burst writer                   ``ddp_burst_writer``     Input handshake, burst framing, write port
Corner-turn buffer             ``ddp_corner_buffer``    Eight SRAMs, read address walk, read capture
Beam-steering rotator          ``ddp_steer_rotator``    Steering phase, CORDIC, gain scaling
Azimuth FFT                    ``ddp_azimuth_fft``      64-point radix-2 squared SDF FFT
Slant-range corrector          ``ddp_range_corrector``  Range phase, CORDIC, output rounding
Burst sequencer                ``ddp_burst_sequencer``  Burst states, read schedule, clock enables
Register ring node             ``ddp_ring_node``        Ring protocol, shadow registers, status
=============================  =======================  ==============================================

Shared leaf modules are ``ddp_cordic_stage``, ``ddp_cordic_gain`` and
``ddp_carry_save_tree``, and the wrappers ``ddp_sram_1024x32`` (around
``RM_IHPSG13_1P_1024x32_c2_bm_bist``), ``ddp_clock_gate`` (around
``sg13g2_slgcp_1``), ``ddp_sync_2ff`` and ``ddp_reset_sync``. The FFT is
built from ``ddp_fft_bf2i``, ``ddp_fft_bf2ii`` and ``ddp_fft_twiddle``.
Every SRAM, clock gate and synchronizer is instantiated through its wrapper.

2.2 Number format
-----------------

Data are two's complement. ``DATA_WIDTH`` (W) is the internal word width,
16 as built and allowed from 16 to 20. A word has F = W - 17 fraction bits
relative to the 16-bit sample and one integer guard bit above the 16-bit
range. At W = 16, F is -1, so the LSB of a word is worth two sample LSBs. In
the following, values are stated in units of one input sample LSB.

RHE(v, k) denotes v / 2^k rounded to the nearest integer, with ties to the
even integer. It is the only rounding operation in the block. Right shifts
inside the CORDIC iterations are arithmetic (floor) shifts.

A sample s enters the data path as the sample word s * 2^F for F >= 0 and
RHE(s, 1) for F = -1. This is a scaling point like the halvings and the gain
steps, so at W = 16 it is rounded in the same way (the samples 1, 3, -1 and
-3 give the words 0, 2, 0 and -2).

Phases are unsigned 24-bit fractions of a turn. All phase arithmetic is
modulo 2^24, and coefficients are taken modulo 2^24 as well, so their sign
convention is immaterial.

2.3 Corner-turn buffer
----------------------

Pulse n (0 to 63) and sample m (0 to 127) of a burst are stored in bank
n[5:3] at address {n[2:0], m[6:0]}. A word holds I in bits 31:16 and Q in
bits 15:0. The writer stores samples in arrival order, so a pulse fills one
bank. After the burst is complete, the buffer is read in column order: column
m = 0 to 127, and within it pulse n = 0 to 63, one read per cycle. At most one
bank is enabled in any cycle.

Read issue is the cycle in which a read address is on the macro pins. The
macro samples the address at the end of that cycle, the bank's capture
register loads the data at the end of the next, and the merge register one
cycle later.

2.4 CORDIC rotation
-------------------

Both rotators multiply a complex value by exp(+j * 2 * pi * phi / 2^24), so a
positive phase turns the vector counter-clockwise. Each CORDIC is computed in
the same steps.

1. Quadrant. With q = phi[23:22], the input (x, y) becomes (x, y), (-y, x),
   (-x, -y) or (y, -x) for q = 0, 1, 2 or 3. This step is exact, and its
   result is held in the x and y registers of the iterations.
2. Residual angle. z0 = phi[21:0], a value from 0 to a quarter turn. The
   residual angle is signed, and before iteration i it fits in 24 - i bits.
3. Sixteen iterations, i = 0 to 15, two per pipeline stage. With d = +1 when
   z >= 0 and d = -1 otherwise:
   x' = x - d * (y >>> i), y' = y + d * (x >>> i), z' = z - d * A(i).
4. Gain. The result is RHE(x16 * 39797, 16) and RHE(y16 * 39797, 16), which
   removes the CORDIC gain of 1.646760258.

The angle table A(i) = round(atan(2^-i) / (2 * pi) * 2^24) is given below.

====  =========  ====  =========  ====  =========  ====  =========
i     A(i)       i     A(i)       i     A(i)       i     A(i)
====  =========  ====  =========  ====  =========  ====  =========
0     2097152    4     166669     8     10430      12    652
1     1238021    5     83416      9     5215       13    326
2     654136     6     41718      10    2608       14    163
3     332050     7     20860      11    1304       15    81
====  =========  ====  =========  ====  =========  ====  =========

2.5 Beam-steering rotator
-------------------------

The steering phase of pulse n is phi_s(n) = S0 + S1 * n + S2 * n^2, restarted
for every column. The input word is the sample word of section 2.2 (W
bits). The CORDIC x and y registers are W + 1 bits wide, and the output after
the gain step is W bits.

2.6 Azimuth FFT
---------------

The FFT computes X(k) = sum over n of x(n) * exp(-j * 2 * pi * n * k / 64) on
each column, in the radix-2 squared decimation-in-frequency form with three
stage pairs (spans L = 64, 16 and 4). A column enters in pulse order. Within
each block of L positions, a stage pair performs these steps.

1. BF2I. For i < L/2, positions i and i + L/2 become their sum and their
   difference. The word grows by one bit.
2. BF2II. In each half of the block, for i < L/4, positions i and i + L/4
   become a + b' and a - b', where b' is b in the first half and -j * b in the
   second. The word grows by one bit.
3. Halving. Each part becomes RHE(v, 1).
4. Twiddle, after the first and second pairs only. Position r * L/4 + i
   (r = 0 to 3) is multiplied by W_L^(i * rev2(r)), where rev2 swaps the two
   bits of r and W_L = exp(-j * 2 * pi / L). The factor is taken from the
   table T(e) = (round(cos(2 * pi * e / 64) * 2^14),
   round(-sin(2 * pi * e / 64) * 2^14)), a pair of 16-bit words, with
   e = (64 / L) * i * rev2(r). The product (a + jb)(c + jd) is
   (RHE(a * c - b * d, 14), RHE(a * d + b * c, 14)).

The outputs of the three pairs are W + 1, W + 2 and W + 3 bits wide. Output
position p (0 to 63) holds bin k = rev6(p), the bit reversal of p, so the
beams leave in bit-reversed order. The beam index is k. Its signed bin index
q is k for k < 32 and k - 64 otherwise.

2.7 Slant-range corrector
-------------------------

The range phase of beam q in column m is
phi_r = m * (R0 + R1 * q + R2 * q^2). The input word is the FFT output (W + 3
bits), the CORDIC registers are W + 4 bits, and the output after the gain step
is W + 3 bits. This value v is scaled back to sample LSBs, which gives
RHE(v, F) for F > 0, v itself for F = 0 and v * 2 for F = -1. The result is
saturated to the 16-bit range -32768 to 32767. Saturation happens at this
point only. At W = 16 an unsaturated beam part is therefore always even. A
part is saturated when the value before saturation lies outside the range,
and releases 1.2 and 1.3 count the bursts with a saturated part (section 3.4).

2.8 Word widths and the no-wrap proof
-------------------------------------

Every value is bounded by its magnitude. A 16-bit sample has a magnitude of
at most 32768 * sqrt(2) = 46,341 (M below). The table below derives the bound
at each point and the range of its register, both in sample LSBs. A register
of W + k bits holds +/-2^(W + k - 1 - F) = 2^(k + 16) sample LSBs, which does
not depend on W, so the table holds at every allowed width.

==================================  ==========  =================  ===========
Point                               Bits        Magnitude bound    Range
==================================  ==========  =================  ===========
Sample word                         W           46,341             65,536
Steering CORDIC x, y (gain 1.647)   W + 1       76,312             131,072
Steering output                     W           46,341             65,536
FFT pair 1, after BF2I              W + 1       92,682             131,072
FFT pair 1, after BF2II             W + 2       185,364            262,144
FFT pair 1 output (halved)          W + 1       92,682             131,072
FFT pair 2, after BF2I              W + 2       185,364            262,144
FFT pair 2, after BF2II             W + 3       370,728            524,288
FFT pair 2 output                   W + 2       185,364            262,144
FFT pair 3, after BF2I              W + 3       370,728            524,288
FFT pair 3, after BF2II             W + 4       741,456            1,048,576
FFT pair 3 output                   W + 3       370,728            524,288
Range CORDIC x, y (gain 1.647)      W + 4       610,502            1,048,576
Range output before saturation      W + 3       370,728            524,288
==================================  ==========  =================  ===========

Rotations and the twiddle products keep the magnitude (a twiddle's magnitude
is at most 1 + 2^-14). The bounds in the table are those of exact arithmetic.
Each RHE adds at most half an LSB to a part and each floor shift of a CORDIC
iteration at most one LSB, and every later stage pair of the FFT doubles an
earlier error. These errors are counted in word LSBs, so in sample LSBs they
double with every bit less of W. A value can therefore exceed its bound by at
most 0.1% of the bound at W = 16, 0.05% at W = 17, and less at wider words.
The rounded sample word at W = 16 adds nothing to this, because each of its
parts is at most 16,384 word LSBs (32,768 sample LSBs) in magnitude and so
stays within M. The margin at every point is at least 29% of the range, far
above this allowance, so no internal value can wrap for any 16-bit input.
The worst cases are full-scale samples of both signs (I = Q = 32,767 and
I = Q = -32,768) rotated by an eighth of a turn (S0 = 0x200000), and a column
of 64 equal full-scale samples (I = Q = -32,768) that the corrector turns
again by an eighth of a turn for every column step (R0 = 0x200000). The model
tests hold every value at these cases below the range of its register, and
every point of the table except the BF2I outputs of pairs 2 and 3 within its
bound plus the allowance.

2.9 Latency and throughput
--------------------------

Each beam leaves L cycles after its column's read issue plus its position in
the column. L is a fixed count, readable in the LATENCY register. The table
below shows how it is made up.

=======================================================  ======
Segment                                                  Cycles
=======================================================  ======
Read issue, bank capture register, merge register        3
Steering rotator (quadrant, 8 stages, gain)              11
Azimuth FFT (63 cycles of fill and the stage registers)  75
Range corrector (quadrant, 8 stages, gain)               11
Output rounding, saturation and register                 2
Total L                                                  102
Specification limit                                      113
=======================================================  ======

A burst's last beam leaves d + 8,191 + L cycles after its last input sample,
where d is the wait from the last sample to the first read issue. FULL lasts
one cycle and the read address is registered, so d is 3, and with L = 102 the
last beam leaves 8,296 cycles after the last sample, against the
specification's limit of 8,320.

3 Sequencing
============

3.1 Burst states
----------------

The burst sequencer has five states.

=======  ==========================================================  ===========
State    Activity                                                    smp_ready
=======  ==========================================================  ===========
IDLE     Waits for a sample. Writer and buffer clocks gated          May rise
WRITE    Writes the burst, 8,192 samples                             May rise
FULL     One cycle, in which the last write is on the macro pins     Low
READ     Issues 8,192 column-order reads, one per cycle              Low
DRAIN    Waits until the last beam of the burst has left             Low
=======  ==========================================================  ===========

``smp_ready`` is a register and is raised only while the writer and buffer
clock gates are open. In IDLE and in the gaps between pulses those gates are
closed. The sequencer opens them on a registered ``smp_valid``, and raises
``smp_ready`` once they are open, so no accepted sample meets a stopped clock.
``smp_ready`` falls at the edge that accepts the 8,192nd sample. The
pipeline clocks are open from READ until the last beam has left. DRAIN lasts
L + 3 cycles from the last read issue, so the beam output registers have been
cleared before the pipeline gates close. BURST_COUNT counts one, and the busy
bit falls, three cycles after the burst's last beam. In releases 1.2 and 1.3
SATURATION_COUNT takes its step in the same cycle.

3.2 Framing
-----------

A burst starts with an accepted sample whose ``smp_first`` is high, in IDLE
or WRITE. A sample without ``smp_first`` in IDLE is accepted and dropped. A
sample with ``smp_first`` in WRITE abandons the partial burst and starts a
new one with that sample as pulse 0, sample 0. Both cases add one to the
framing-error counter.

3.3 Coefficient commit
----------------------

The six coefficients S0, S1, S2, R0, R1 and R2 are written over the ring into
shadow registers in the ring domain. The controller then writes ARM. Commit
is a four-phase handshake between the domains.

1. ARM sets the commit request in the ring domain.
2. At the next burst start, the core, seeing the synchronized request and no
   acknowledge of its own, copies the shadow registers into the active
   registers, adds one to the commit counter and raises its acknowledge.
3. The ring, seeing the synchronized acknowledge, drops the request and clears
   the written mask.
4. The core, seeing the synchronized request low, drops its acknowledge.

Shadow writes and ARM are refused (no ``ack``) while the request or the
synchronized acknowledge is high, so the shadow values are stable whenever the
core can copy them. A written mask records which of the six shadow registers
have been written since the last ring reset or completed commit, and ARM is
refused until all six bits are set. Each ARM therefore needs six accepted
writes since the previous commit, and a burst can never commit a mix of old
and new shadow values. A ring reset clears the request, and the core can
still take a commit in the three core cycles that its synchronizer takes to
see the request fall. The shadow registers' clock gates stay shut while the
ring node is in reset, from the assertion of ``ring_rst_n`` to the second
ring edge after its release, so the node takes no shadow write for at least
two ring cycles (80 ns) after the request falls, and a ring reset cannot
change the shadow registers under a copy. The reset reaches the gates
before its clearing of the request can open them, so a write beat at the
ring edge at which ``ring_rst_n`` falls meets no pending request either, but
it can still be taken in part. The shadow registers have no reset, and their
contents are undefined after a ring reset until rewritten.

A commit is taken only at a burst start (IDLE or WRITE), so coefficients never
change under a burst that is still in the pipeline. The copy, the acknowledge
and the count take effect one cycle after the burst's first sample is
accepted.

3.4 Saturation count
--------------------

Releases 1.2 and 1.3 count the bursts in which at least one part of at least one beam
was saturated (section 2.7). The corrector registers a saturation bit beside
each beam, high when the beam leaves with either part saturated. The
sequencer holds a burst flag that this bit sets. At the count step, the
clock edge at which BURST_COUNT counts one, the flag is added to the 8-bit
SATURATION_COUNT and cleared. The last beam's bit sets the flag two edges
before the count step. The count wraps modulo 256 and crosses to the ring
domain like BURST_COUNT (section 5). It is read at ring offset 0xD, with the
status read rules (Monza-DDP interface, section 4.4).

A burst is counted at most once, however many parts saturate, and a burst
that never reaches its count step is not counted (section 4.3).

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Both run at 25 MHz in scan
shift.

============  ========================  ===========  ==========
Clock         Function                  func         shift
============  ========================  ===========  ==========
``clk``       Core clock                9.71 ns      40 ns
``ring_clk``  Register ring             40 ns        40 ns
============  ========================  ===========  ==========

Uncertainty is 0.29 ns for setup and 50 ps for hold in both modes, and cell
and net delays are derated by 5% (1.05 late, 0.95 early). Setup is signed off
at the slow corner (1.08 V, 125 C), hold at every corner.

4.2 Clock gating
----------------

Gating is in two levels. Root gates sit next to the clock root, one each for
the writer, the buffer (SRAM clocks included), the rotator, the FFT and the
corrector. Their enables are registered outputs of the sequencer, which is
placed beside them, because the enable path to a gate at the root loses the
whole insertion delay. Register banks with enables (capture registers,
coefficient registers, shadow registers) have gates of their own. Only the
sequencer, the input handshake, the ring node and the synchronizers run
between bursts. Every gate is forced open by ``scan_en``.

The clock tree is held to the budget below at the slow corner, with the
extracted parasitics of the final layout. Insertion delay counts from the
clock port to the clock pins of registers, latches and SRAMs. Skew is the
spread of arrivals over the register sinks of one clock. The root gates'
enables are launched by sequencer registers at the leaves and captured at
gates near the root, so the insertion delay comes off their budget, and half
a period keeps the rest for the enable logic. ``make clock-tree`` measures
the figures at the slow and fast corners.

===========================  ===============  ============================
Figure                       Limit, slow      Reason
===========================  ===============  ============================
Insertion delay, maximum     4.855 ns         Half the core period
Register skew, each clock    0.971 ns         A tenth of the core period
Root gate enable slack       0 ns or more     Gating check at the gate
===========================  ===============  ============================

4.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously through ``ddp_reset_sync``, two flops in the domain's own clock.
In ``scan_mode`` the synchronizers are bypassed by the reset pins. The effect
of each reset alone is given below.

``rst_n`` alone abandons the burst in progress and clears the sequencer, the
pipeline controls, the six active coefficients and the burst, commit and
framing-error counters. In releases 1.2 and 1.3 it also clears SATURATION_COUNT and the
burst flag of section 3.4. The abandoned burst never reaches its count step,
so neither BURST_COUNT nor SATURATION_COUNT counts it, even if a beam had
saturated, and counting restarts with the next complete burst. ``smp_ready``,
``beam_valid`` and ``beam_meta_valid`` are low during the reset. ``smp_ready``
stays low for at least three cycles after the release, until the request
synchronizer has refilled, so that a pending commit is taken at the first
burst start. The ring domain, the shadow registers and a pending commit
request are not affected. The controller must commit again before the next
burst, because the active coefficients are zero after the reset. A burst whose
beams are cut short by the reset is recognised by the rule in the interface
document (Monza-DDP interface, section 4.5).

``ring_rst_n`` alone drops every ring beat, clears the commit request and the
written mask and holds the ring outputs low. Processing goes on with the
active coefficients, and the counters in the core are not changed. A burst in
flight during a ring reset is counted in BURST_COUNT and, in releases 1.2 and 1.3, in
SATURATION_COUNT as usual. A commit that the core had already begun can still
complete in the first cycles of a ring reset, so the commit counter tells the
controller which coefficients are active. Status reads, SATURATION_COUNT
included, are not acknowledged until the ring's synchronizers have refilled
after its reset, nor while the core is in reset from the second ring edge
after ``rst_n`` falls. The exact ring cycles are
given in the interface document (Monza-DDP interface, section 4.4).

4.4 Modes
---------

The two modes are set by the test pins.

========  ===========  =========  ==================================
Mode      scan_mode    scan_en    Function
========  ===========  =========  ==================================
func      0            0          Functional
shift     1            1          Scan shift at 25 MHz on both clocks
========  ===========  =========  ==================================

Scan is full, in four chains balanced by length. Flops are replaced after the
floorplan and stitched by location after global placement. A chain that
passes from one clock to the other does so through a lockup latch, and no
chain ends on a synchronizer's first stage.

5 Crossings
===========

The crossings between ``clk`` and ``ring_clk`` are listed below. Each is
bounded by a maximum delay in the constraints, and no clock group is
declared.

=============================  ====================  ==================================================
Signal                         Direction             Scheme
=============================  ====================  ==================================================
Commit request                 ring to core          Two-flop synchronizer
Commit acknowledge             core to ring          Two-flop synchronizer
Shadow registers (144 bits)    ring to core          Qualified by the request
Burst, commit, framing counts  core to ring          Gray code, one synchronizer a bit, one more register
Saturation count (1.2)         core to ring          Gray code, one synchronizer a bit, one more register
Busy flag                      core to ring          Two-flop synchronizer
Core-in-reset flag             core to ring          Three-flop reset synchronizer from ``rst_n``, then one register
``rst_n``, ``ring_rst_n``      pins to each domain   Reset synchronizer
=============================  ====================  ==================================================

The core-in-reset flag is asserted asynchronously by ``rst_n`` and released
three ring cycles after it. The ring node reads it only through one
ring-clock register, whose output alone decides whether a status read is
served, so the acknowledge and the data of a beat follow one decision. The
register passes the assertion on at the first ring edge after ``rst_n``
falls, so a status read at that edge is still acknowledged, with counts from
before the reset. A core reset clears the Gray counters in one step that can
change several bits, so a ring sample taken at that moment can be torn. The
torn value needs three ring edges to reach the read register, and status
reads are refused from the second. After the release, the register holds the
flag one ring cycle longer than its synchronizer, because a core reset
shorter than a ring cycle can tear the Gray sample taken at the first ring
edge after the release.

Scan chain 3 passes from ``clk`` to ``ring_clk`` and back through two lockup
latches. In ``func`` the paths through them are bounded by one core period
without a hold check, like the crossings above. In ``shift`` they are timed
as ordinary paths, because both clocks run in phase.

6 Floorplan and power
=====================

The outline is a rectangle of aspect ratio 1.5:1 (width to height) at a
starting utilization of 53%. Utilization counts the standard-cell area of the
scan-replaced netlist and the eight macros over the core area. The outline
below is fixed at RTL freeze (section 6.1).

The SRAMs stand in two rows of four along the north and south core edges,
from the west end. The north row is placed R0 and the south row MX, so that
every pin edge faces the central channel. The writer, the read merge and the
pipeline (steering rotator, FFT and range corrector) share the whole channel
between the rows, from the west core edge, where the sample pins enter, to
the east edge, where the beam pins leave. Each bank's 32 capture registers
stand beside that bank's data pins, each facing its own pin in the third or
fourth row outside the keep-out, so that every SRAM output drives a net of
about 25 um. The bank's capture clock gate stays in the channel, near the
buffer's clock tree. The
sequencer and the root clock gates stand in a 300 x 200 um area north of
the ``clk`` pin. The ring node and the remaining control logic are not held
to an area and are placed beside the ring pins, which with the clock, reset
and test pins lie on the south edge east of the south SRAM row. Regions
guide the pipeline and the clock root during global placement only, and the
capture registers are moved to their pins after it.

The figure shows the routed block of release 1.0, with the north SRAM row
on top. It was drawn by ``make picture-final`` from the final database of
run F3, which is byte-identical to that of the release run F4.

.. figure:: ../runs/monza_ddp_final.png
   :width: 100%

   Routed ``monza_ddp``, release 1.0

The block grid uses Metal1 rails, horizontal Metal5 stripes across the whole
core (they also cross the SRAMs' Metal4 supply pins) and vertical TopMetal1
stripes, which are the block's supply pins. TopMetal2 belongs to the chip
grid. Signals are routed on Metal2 to TopMetal1, within the specification's
range of Metal1 to TopMetal1. The static IR drop is at most 3% per rail.

6.1 RTL freeze and outline
--------------------------

The RTL is frozen at the content of rtl/ in commit d816140. Later RTL changes
need a reason from a report, a review or a failing test, and are listed here
with it. None has been made to rtl/. Release 1.2's change (section 3.4) is a
patch in eco/release-1.2, applied to a copy of the frozen sources for its
functional ECO, so rtl/ still builds release 1.0. Release 1.3's change
(sections 3.3 and 5), found by a report of a shadow write that a burst took
during a ring reset and of a status read torn at the assertion of
``rst_n``, is a patch in eco/release-1.3, applied after release 1.2's.

The frozen netlist, with every flop counted at the area of its scan twin,
holds 725,327 um2 of standard cells beside 1,121,462 um2 of SRAM. At 53%
starting utilization and 1.5:1 this gives the outline below. The core sits
10.08 um inside the die across (21 sites) and 11.34 um upright (3 rows), and
both sides are whole numbers of sites and rows.

=======================  =======================  =============
Figure                   Value                    Unit
=======================  =======================  =============
Die                      2313.12 x 1542.24        um
Die area                 3,567,386                um2
Core                     2292.96 x 1519.56        um
Core area                3,484,290                um2
Aspect, die              1.4998
Starting utilization     53.00                    %
=======================  =======================  =============

The floorplan stage takes the die size and the core offset above as fixed
settings (``FLOORPLAN_DIE_SIZE`` and ``FLOORPLAN_CORE_OFFSET``), so that a
later netlist change moves the starting utilization and never the outline.
The floorplan check (``make check-floorplan``) holds every placed and final
database to this die and core to the database unit, and to the utilization,
the aspect ratio and the pin sides. It fails on a copy of the placed
database whose die is one site wider (``make check-floorplan-fails``).

