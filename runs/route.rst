=============================
Run R1: detailed route and GDS
=============================

1 Result
========

R1 routed the clock-tree database of C1 on Metal2 to TopMetal1, added fill
cells without decap, and streamed the GDS (``make route gds``). It is the
first layout of the block and it is not clean. Setup holds with routed
parasitics, but 36 router DRC markers, 45 antenna violations and six hold
misses on scan inputs remain. The figures come from the routed database
with its SPEF, the flow SDC read after the SPEF.

::

  FINAL slow setup WNS 0.291 TNS 0.000 hold WNS -0.372 TNS -0.436
  FINAL fast setup WNS 3.622 TNS 0.000 hold WNS -0.161 TNS -0.379
  Router DRC markers                           36
  Antenna violations                           45
  Standard cells, without fill              55344
  Fill cells                               399692

2 Causes
========

The detailed router stood at 36 markers from its fifth to its seventh
iteration, and a pass over its stubborn tiles ran for more than 15 minutes.
The run was resumed from the global route with the router stopped after its
fifth iteration, and ended with the same 36 markers (Metal2: 15 spacing and
19 shorts; one spacing each on Metal3 and Metal4). They lie together near
x = 1466 to 1479 um, y = 981 um, in the densest part of the pipeline region.

The 45 antenna violations are on SRAM input pins (``A_BIST_ADDR`` among
them). The macro's abstract states no antenna values for its pins, so the
repair after global route did not protect them.

The hold misses are all on scan data inputs (SCD), the worst from
``scan_in[3]`` into ``u_sequencer.commit_count[7]`` (-0.161 ns fast, -0.372 ns
slow). No hold repair runs after routing.

::

  u_sequencer.commit_count[7]$_DFFE_PN0P_/SCD   1.67   1.51   -0.16 (VIOLATED)
  u_buffer.read_count[4]$_DFFE_PN0P_/SCD        1.53   1.47   -0.06 (VIOLATED)
  u_buffer.read_select[2]$_DFF_PN0_/SCD         1.53   1.49   -0.04 (VIOLATED)

3 Next fixes
============

* Diodes beside the SRAM inputs before global route, as for any macro
  without antenna values, then another antenna repair and detailed route.
* Lower density in the pipeline region where the markers lie, and a
  detailed route without an iteration limit.
* A scripted hold ECO on the routed database for the scan inputs.
* The lockup-latch paths between the two clocks are cut in the flow's
  clock-tree stage only. The sign-off constraints need a decision for them.

4 Not checked
=============

The routing stage script was changed after this run to read the SDC again
after the SPEF, and has not been rerun. The figures above were taken in that
order by hand. No run of the sign-off command had finished on this layout
when these figures were taken.
