==========================================
Runs S1 and S2: data width from synthesis
==========================================

1 Cause
=======

The plan sized the block at about 32,000 cells with an 18-bit internal word
and set ``DATA_WIDTH`` (16 to 20) after the first synthesis, to bring the
count nearest the estimate. Synthesis uses the ORFS area script, which maps
for delay on this kit, and removes the buffers that ABC adds.

2 Figures
=========

The cell counts below leave out buffers and ties. The synthesis report of each
run gives them (build/monza_ddp/reports/synth.txt).

=====  =====  ======  ======  ===========  ==========
Run    W      Logic   Flops   Clock gates  Area (um2)
=====  =====  ======  ======  ===========  ==========
S1     18     39,827  5,754   20           654,356
S2     16     36,547  5,351   20           607,072
=====  =====  ======  ======  ===========  ==========

S1 gave 45,601 cells and S2 41,918. Both are above the estimate, so the
smallest width the architects accept, 16, comes nearest. The count stays well
under the ceiling of 64,000 cells.

3 Decision
==========

``DATA_WIDTH`` is 16. The sample word is then the sample halved with round
half to even, and the beam output is the final word doubled (specification,
section 2.2 and 2.7). The model, the generated cases and the RTL were changed
together, and the bench passed bit-exact at 16 and, before the change, at 18.
The no-wrap margins in sample LSBs are the same at every width.

Not measured: the effect of the width on timing alone, because P2 and P3
differ in the RTL only by the width.
