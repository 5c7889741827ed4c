==========================================
Run L1: the leaf lift on a routed layout
==========================================

1 What was run
==============

The clock tree stage's leaf lift had nothing to do on F2, whose estimated
register skew (0.61 ns) lay inside its budget of 0.75 ns. L1 ran the clock
tree and routing stages on F2's stitched database (T3) from a copy of the
flow scripts with the lift budget lowered to 0.45 ns, so that the step had
to act, on eight threads. The clock tree check (``make clock-tree`` with
L1's database and SPEF) then measured the result. Nothing else differed
from F2.

2 Result
========

The lift added 31 buffers on clk and none on ring_clk. It stopped with
13 leaf nets still more than 0.45 ns early, because each of them also
drives clock buffers or other non-register loads, and the step lifts only
nets whose loads are all register clock pins.

=====================================  ============  ============
Figure                                 F2 (C6, R6)   L1
=====================================  ============  ============
Lift buffers, clk                      0             31
Register arrivals at the tree, clk     3.561-4.173   3.572-4.173
Setup WNS after routing, slow (ns)     +1.317        +1.299
Hold WNS after routing, fast (ns)      +0.031        +0.030
Router markers, antenna violations     0, 0          0, 0
Register skew clk, slow, extracted     0.652 ns      0.631 ns
Register skew ring_clk, slow           0.101 ns      0.102 ns
=====================================  ============  ============

3 Decision
==========

The lift routes and times cleanly, and the step stays with its budget of
0.75 ns. On this layout it can win little, because the earliest registers
share their nets with the next level of the tree. A lift of the register
pins alone on such nets (``insert_buffer -load_pins``) is not written. L1
was not run through the sign-off command.
