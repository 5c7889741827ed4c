=========================
Monza-DDP interface
=========================

1 Ports
=======

All ports are synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two resets, which are asserted
asynchronously. Every output is driven from a register. The timing budget of
each port is given in the integration notes (Monza-DDP integration, section
3.2).

1.1 Sample input
----------------

The sample input is placed on the west edge, next to the deramp front end.

==============  =====  =====  ================================================
Port            Dir    Bits   Function
==============  =====  =====  ================================================
``smp_valid``   in     1      A sample is offered
``smp_ready``   out    1      The block accepts a sample at this edge
``smp_first``   in     1      The sample is pulse 0, sample 0 of a burst
``smp_i``       in     16     In-phase part, two's complement
``smp_q``       in     16     Quadrature part, two's complement
==============  =====  =====  ================================================

1.2 Beam output and metadata
----------------------------

The beam outputs are placed on the east edge. The range-FFT block takes every
beam, so the output has no ready.

======================  =====  =====  ==========================================
Port                    Dir    Bits   Function
======================  =====  =====  ==========================================
``beam_valid``          out    1      A beam is on the outputs
``beam_i``              out    16     In-phase part, two's complement
``beam_q``              out    16     Quadrature part, two's complement
``beam_index``          out    6      Beam (FFT bin) index k
``beam_meta_valid``     out    1      Read issue of a column's first read
``beam_meta_column``    out    7      Column m of that read
``beam_meta_first``     out    1      m is 0
``beam_meta_last``      out    1      m is 127
======================  =====  =====  ==========================================

1.3 Register ring
-----------------

The ring ports are placed on the south edge. The output set mirrors the input
set.

=====================  =====  =====  ===========================================
Port                   Dir    Bits   Function
=====================  =====  =====  ===========================================
``ring_in_valid``      in     1      A beat is present
``ring_in_write``      in     1      The beat is a write (else a read)
``ring_in_ack``        in     1      A node has served the beat
``ring_in_addr``       in     8      Register address
``ring_in_data``       in     24     Write data or read data
``ring_out_*``         out           The same five fields, one ring cycle later
=====================  =====  =====  ===========================================

1.4 Clocks, resets and test
---------------------------

These ports are placed on the south edge, east of the south SRAM row.

================  =====  =====  =================================================
Port              Dir    Bits   Function
================  =====  =====  =================================================
``clk``           in     1      Core clock, 103 MHz
``rst_n``         in     1      Core reset, active low
``ring_clk``      in     1      Ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``    in     1      Ring reset, active low
``scan_mode``     in     1      Test mode: reset synchronizers bypassed
``scan_en``       in     1      Scan shift: chains shift, clock gates open
``scan_in``       in     4      Chain inputs
``scan_out``      out    4      Chain outputs
================  =====  =====  =================================================

In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_out`` is
low until the chains are stitched. The stitch stage writes the scan chain file
beside its database (3_2_stitch_scan_chains.txt). It gives the pin values held
during shift, the shift clocks, and for each chain its ports, length,
inversion, flops in shift order with their clocks, and lockup latches.

2 Sample input
==============

A sample is transferred at a rising edge of ``clk`` at which ``smp_valid``
and ``smp_ready`` are both high. ``smp_valid`` may fall between samples at any
time. While ``smp_valid`` is held high and the block is able to take a burst
(IDLE or WRITE), ``smp_ready`` is high from the fourth cycle of
``smp_valid`` until ``smp_valid`` falls or the 8,192nd sample of the burst is
accepted. A pulse offered without gaps is therefore taken at one sample per
cycle after the first few cycles. In the first three cycles ``smp_ready`` is
low after a gap of two or more cycles, and can be high or low after a gap of
one cycle. It can stay high for two cycles after ``smp_valid`` falls.
``smp_ready`` falls at the edge that accepts the 8,192nd sample and stays low
until the burst's count step, three cycles after its last beam, so with
``smp_valid`` held high it is high again in the fourth cycle after the last
beam. It is low during a core reset and at the first five rising edges of
``clk`` after ``rst_n`` rises, and with ``smp_valid`` held high it is high at
the sixth.

A burst is 64 pulses of 128 samples in arrival order. Framing is set by
``smp_first`` alone.

3 Beam output
=============

The 64 beams of column m leave on 64 consecutive cycles, starting exactly L
cycles after the column's ``beam_meta_valid`` pulse, with L the value of the
LATENCY register (102). The beam at position p of the column has
``beam_index`` = rev6(p), the bit reversal of p. Columns follow without gaps,
so a complete burst gives 8,192 consecutive cycles of ``beam_valid``.
``beam_i``, ``beam_q`` and ``beam_index`` are zero whenever ``beam_valid`` is
low.

``beam_meta_valid`` is high for one cycle in the read-issue cycle of each
column's first read, with ``beam_meta_column`` = m, ``beam_meta_first`` high
for m = 0 and ``beam_meta_last`` high for m = 127. The metadata outputs are
zero whenever ``beam_meta_valid`` is low. The range-FFT block delays them by
L to align them with the column's first beam.

The values are those of the reference model (specification, section 2) for
the burst's samples and the coefficients that its start makes active, so a
burst whose start takes a commit uses the committed set.

4 Register ring
===============

4.1 Protocol
------------

The ring carries one beat per ring clock cycle, and every beat passes the node
through one register, so ``ring_out_*`` at an edge is ``ring_in_*`` of the
edge before, except for served beats. A valid beat whose address lies in the
node's window (``ring_in_addr[7:4]`` equal to 4, set by the parameter
``RING_BASE``, 0x40) is served.

* An accepted write updates the register, passes the data unchanged and sets
  ``ring_out_ack``.
* An accepted read replaces the data with the register's value, zero-extended
  to 24 bits, and sets ``ring_out_ack``.
* A refused access passes the data unchanged with ``ring_out_ack`` low.

A beat in the window is handled whatever its ``ring_in_ack``, so
``ring_out_ack`` shows this node's answer alone. Other beats pass unchanged.
During a ring reset every ``ring_out_*`` is low and incoming beats are
dropped: they change no register. The node leaves reset at the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and beats at those two edges are dropped as during the
reset. Cycle counts after a reset in this document are rising edges of the
domain's own clock after the reset pin rises. An asynchronous release can add
one.

4.2 Register map
----------------

Offsets are ``ring_in_addr[3:0]``. Registers marked status are read from the
core through synchronizers (section 4.4). The map of releases 1.2 and 1.3 is
given below. Releases 1.0 and 1.1 have the same map without
SATURATION_COUNT, and their IDENT differs.

======  ==================  ======  =====  =======================================
Offset  Name                Access  Bits   Function
======  ==================  ======  =====  =======================================
0x0     STEER_S0            RW      24     Shadow steering phase offset
0x1     STEER_S1            RW      24     Shadow steering linear term
0x2     STEER_S2            RW      24     Shadow steering quadratic term
0x3     RANGE_R0            RW      24     Shadow range offset
0x4     RANGE_R1            RW      24     Shadow range linear term
0x5     RANGE_R2            RW      24     Shadow range quadratic term
0x6     COMMIT              RW      10     Write 0x000001 to ARM. Read: bits 5:0
                                           written mask (bit 0 for S0), bit 8
                                           request, bit 9 synchronized
                                           acknowledge
0x7     STATUS              R       2      Status. Bit 0 busy (sequencer not
                                           IDLE), bit 1 commit pending (request
                                           or synchronized acknowledge high)
0x8     BURST_COUNT         R       8      Status. Bursts whose last beam has left
0x9     COMMIT_COUNT        R       8      Status. Completed commits
0xA     FRAMING_ERRORS      R       8      Status. Framing errors (specification,
                                           section 3.2)
0xB     LATENCY             R       7      L, 102
0xC     IDENT               R       24     Release identifier (table below)
0xD     SATURATION_COUNT    R       8      Status, releases 1.2 and 1.3. Bursts with
                                           a saturated beam part (section 4.6)
======  ==================  ======  =====  =======================================

The counters wrap modulo 256 and are cleared by the core reset. Offsets 0xE
and 0xF are not implemented, and accesses to them are refused. In releases
1.0 and 1.1 offset 0xD is not implemented either. A read of a shadow register
returns its current contents, which are undefined after a ring reset until it
is written.

IDENT tells the releases apart, as listed below.

=========  =========  =====================================================
Release    IDENT      Ring registers
=========  =========  =====================================================
1.0        0xDD0001   Offsets 0x0 to 0xC
1.1        0xDD0001   Offsets 0x0 to 0xC (port buffers only, same logic)
1.2        0xDD0002   Offsets 0x0 to 0xD
1.3        0xDD0002   Offsets 0x0 to 0xD (the ring node's reset mends, same map)
=========  =========  =====================================================

4.3 Commit
----------

The commit handshake is given in the specification (section 3.3). At the
ring, its rules are these.

* A shadow write is refused while the commit request or the synchronized
  acknowledge is high. Otherwise it is accepted and sets its bit of the
  written mask.
* A write to COMMIT is accepted as ARM only with data 0x000001, with all six
  mask bits set, and with the request and the synchronized acknowledge low.
  ARM sets the request. Any other write to COMMIT is refused.
* When the synchronized acknowledge rises, the request falls and the written
  mask is cleared. The next ARM therefore needs six new writes.
* The ring reset clears the request and the written mask.
* A core reset clears the active coefficients and COMMIT_COUNT. The
  controller reads COMMIT_COUNT and commits again before the next burst.

4.4 Status reads
----------------

Status reads are those of offsets 0x7 to 0xA, and in releases 1.2 and 1.3 also of
offset 0xD. The node takes the core-in-reset flag through one ring-clock
register, so a status read at the first ring edge after ``rst_n`` falls is
still acknowledged, with the counts from before the reset. From the second
ring edge after ``rst_n`` falls, status reads are refused while the core is in
reset and in the first four ring cycles after ``rst_n`` is released, and
acknowledged from the fifth.
After ``ring_rst_n`` is released, beats in the first two ring cycles are
dropped (section 4.1), status reads in the third to eighth are refused while
the ring synchronizers refill, and they are acknowledged from the ninth. An
asynchronous release can add one ring cycle to each of these counts, so a
status read is certain to be acknowledged from the sixth ring cycle after a
core reset and from the tenth after a ring reset. At other times status reads
return values that are at most four ring cycles old.

A status read in the first ring cycle after a reset therefore gets no value.
After a core reset it is refused, and the beat passes with its data unchanged
and ``ring_out_ack`` low. After a ring reset it is dropped, and no beat
leaves the node for it. Reads of the other offsets are not held back by a
core reset.

4.5 Burst completeness
----------------------

A core reset can cut a burst short after some of its metadata has left. The
range-FFT block takes a burst as complete only when 64 consecutive valid beams
follow the delayed ``beam_meta_last``, and discards any other burst. After a
core reset no further beam of the burst leaves.

4.6 Saturation count
--------------------

SATURATION_COUNT (releases 1.2 and 1.3) counts the bursts in which at least one part
(``beam_i`` or ``beam_q``) of at least one beam was saturated. A part is
saturated when its value before saturation lies outside -32,768 to 32,767
(specification, section 2.7). A part that leaves as 32,767 or -32,768 without
having been clipped does not count, and a burst with many saturated parts
counts one. SATURATION_COUNT adds its step in the same core cycle as
BURST_COUNT, three cycles after the burst's last beam, and it crosses to the
ring domain in the same way, so both follow the read rules of section 4.4.

The resets act on it as listed below.

==============  ==============================================================
Reset           Effect on SATURATION_COUNT
==============  ==============================================================
``rst_n``       Cleared to zero together with BURST_COUNT. A burst that the
                reset cuts short at any time before its count step, which
                comes three cycles after its last beam, is counted by neither
                register, even if it had saturated. Counting restarts with
                the next complete burst.
``ring_rst_n``  The core's count is not changed. Reads of 0xD are refused
                until the synchronizers have refilled (section 4.4) and then
                return the core's count. A burst in flight during the ring
                reset is counted normally.
==============  ==============================================================

5 Requests that meet
====================

The outcome of every case in which requests meet on one address or resource
is listed below.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Shadow write while a commit is in progress      Refused (no ack). The shadow value is unchanged
ARM before all six shadow registers are         Refused
written since the last commit or ring reset
ARM while a commit is in progress               Refused
Shadow writes and ARM in consecutive ring       Writes refused during the commit leave their
cycles while a commit finishes                  mask bits clear, so the ARM is refused
Status read at the first ring edge after        Acknowledged with the counts from before the
``rst_n`` falls                                 reset (section 4.4)
Status read later during a core reset or just   Refused (section 4.4)
after
Status read just after a ring reset             Refused (section 4.4)
Ring reset during a shadow write                The write is lost, the mask is cleared, and ARM
                                                is refused until six writes
Shadow write during a ring reset or at the two  Dropped. The shadow register keeps its value,
ring edges after its release                    and a commit that the core takes meanwhile
                                                copies the armed set
Ring reset during a commit                      The request is cleared. A copy the core has
                                                begun completes and counts in COMMIT_COUNT
Core reset with a commit pending                The commit is taken at the first burst start
                                                after the reset
Core reset during WRITE, READ or DRAIN          The burst is abandoned. Beams stop, and the
                                                burst fails the rule of section 4.5
Core reset during a burst with a saturated      SATURATION_COUNT and BURST_COUNT are cleared.
beam part (releases 1.2 and 1.3)                The cut burst is counted by neither, and
                                                counting restarts with the next complete burst
Ring reset during a burst (releases 1.2, 1.3)   SATURATION_COUNT is unchanged, and the burst
                                                is counted normally
Read of SATURATION_COUNT in the first ring      Refused. Acknowledged from the fifth ring cycle
cycle after a core reset                        (section 4.4), and zero until the next complete
                                                burst that saturates
Read of SATURATION_COUNT in the first ring      Dropped. Refused in the third to eighth ring
cycle after a ring reset                        cycles, then acknowledged with the core's count
                                                (section 4.4)
Reads of BURST_COUNT and SATURATION_COUNT       Each returns its count from before or after
around the end of a burst                       the step. The two cross separately, so a pair
                                                of reads can show one count stepped and the
                                                other not
Several saturated beam parts in one burst       SATURATION_COUNT counts one
``smp_first`` during WRITE                      A new burst starts with this sample. The framing
                                                error counter counts one
A sample without ``smp_first`` in IDLE          Accepted and dropped. The framing error counter
                                                counts one
A sample offered in FULL, READ or DRAIN         Not accepted (``smp_ready`` is low)
Write to a read-only or unimplemented offset    Refused
Read of an unimplemented offset                 Refused
Access to offset 0xD in release 1.0 or 1.1      Refused (not implemented)
==============================================  ================================================
