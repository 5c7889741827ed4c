=====================================================
Runs P6 to P10: the pipeline region over the channel
=====================================================

1 Cause
=======

In run F1 the pipeline region ran from 900 um west of the SRAM rows' east
end to the east core edge. The pipeline (FFT, rotator, corrector, read
merge) was packed into the east 1,450 um of the channel, far above the
placement density, while the west half of the channel held little. The
first detailed route detoured nets there, and the setup miss after routing
(-1.385 ns, rotator CORDIC stage 3) came from those detours (signoff_f1.rst,
section 4). The clock tree check of F1 also missed its skew budget, with the
ring node's shadow registers spread over the whole die (ring_clk 1.485 ns).

A region keeps every other cell out during global placement. Runs P6 to P10
widened the pipeline region step by step and changed what it holds. Each ran
the placement stage (and, where named, scan stitching and the clock tree) on
the floorplan database of the same synthesis, from a copy of the flow
scripts, on eight threads (P7 on four). The figures come from the stage
reports.

2 Runs
======

P6: pipeline region over the whole channel
  The placer's own timing-driven repair stopped with
  ``[CRITICAL RSZ-2008] buffering pin _144028_/Y: wire step options empty``.
  _144028_ drives the core reset net (502 loads). The same stop came with
  ``-keep_resize_below_overflow 0`` and with ``repair_design -pre_placement``
  ahead of placement, so it is no matter of settings.

P7: as P6, nets of over 300 loads held out of the placer's repair
  The four such nets (the core reset and three gated clocks) are set
  dont_touch during global placement and freed after it; the repair after
  placement buffers them. Placement ended at -0.185 ns after repair
  (-0.534 before), on SRAM read paths timed with ideal clocks. The writer
  and every capture register stood outside the region and were pushed to the
  strip east of the SRAM rows, up to 2,000 um from their banks. The scan
  enable port was left with two loads, because the placer's repair had
  buffered its net and buffer_ports leaves such inputs out, and scan
  stitching stopped on it.

P8: as P7, with a writer region 200 um wide beside the sample pins
  Setup was -9.520 ns before repair and -3.103 ns after it (TNS -342 ns):
  a 22-level path from smp_valid through the writer to the sequencer's
  clock enables crossed 1,900 um. Dropped.

P9: as P7, with one buffer beside each input port that the repair left
  with several loads (one port, scan_en)
  Stitching passed. The clock tree stage (C4 of the table) hooked the SRAM
  of bank 4 to a tree net 2,122 um away, because the bank's capture
  registers stood in the north-east strip, and the SRAM read paths missed by
  0.480 ns after repair. ring_clk register arrivals spread only 0.23 ns,
  since the shadow registers now stand beside the ring node. The new leaf
  lift step counted the SRAM clock pins among the registers here; it now
  leaves them out.

P10: the region holds the whole buffer (writer, capture registers, read
  merge) as well as the pipeline; SRAM macros are left out of the groups
  Placement met setup without repair (+0.308 ns, worst path smp_valid to a
  sequencer clock enable). After the clock tree (C5) setup is +0.201 ns
  (-0.241 ns before repair), hold +0.051 ns at fast, and the SRAM read paths
  keep 1.940 ns. Register arrivals (estimated) spread 3.561 to 4.173 ns on
  clk and 1.039 to 1.143 ns on ring_clk, so the leaf lift added nothing.

3 Figures
=========

==============================  ========  ========  ========  ========
Figure                          F1 (P5)   P7        P8        P10
==============================  ========  ========  ========  ========
Setup WNS before repair (ns)    +0.020    -0.534    -9.520    +0.308
Setup WNS after repair (ns)     +0.020    -0.185    -3.103    +0.308
Hold WNS, fast (ns)             -0.118    -0.151    +0.007    -0.089
Standard cells                  54,593    52,278    54,019    52,136
Standard-cell area (um2)        786,404   771,581   815,600   764,158
==============================  ========  ========  ========  ========

==============================  ========  ========  ========
After the clock tree            F1 (C3)   P9 (C4)   P10 (C5)
==============================  ========  ========  ========
Setup WNS before repair (ns)    -2.862    -0.480    -0.241
Setup WNS (ns)                  -0.138    -0.480    +0.201
Hold WNS, fast (ns)             +0.050    +0.051    +0.051
SRAM read slack (ns)            0.768     -0.480    1.940
Clock tree buffers              1,574     1,540     1,452
==============================  ========  ========  ========

4 Decision
==========

The flow takes P10's placement: the pipeline region spans the whole channel
and holds the buffer, the writer and the pipeline; nets of over 300 loads
are held out of the placer's repair; an input port left with several loads
gets one buffer beside its pin. The leaf lift stays in the clock tree stage
for a layout whose estimated register skew exceeds 0.75 ns; it has not yet
lifted a leaf on a layout that was routed.
