First synthesis and the choice of N_HYP
=======================================

The first synthesis of the full RTL (commit dd6f28e with the fixes that
followed it) was run for N_HYP = 2, 3 and 4 with the flow's synthesis script,
once with ABC mapping for least delay and once with a delay target of one
core period (13.333 ns), which lets ABC recover area off the critical paths.
Cells are counted in the mapped netlist without SRAMs. Logic cells leave out
buffers and tie cells.

.. table:: Cell counts (Yosys 0.69, sky130_fd_sc_hd ss_100C_1v60)

   ======  ==================  =========  ===========  =================
   N_HYP   ABC mapping         cells      logic cells  cell area (um2)
   ======  ==================  =========  ===========  =================
   2       13.333 ns target    63,682     61,681       478,491
   3       13.333 ns target    71,601     69,173       524,400
   3       least delay         75,009     72,629       535,699
   4       13.333 ns target    79,797     76,881       570,226
   ======  ==================  =========  ===========  =================

Each hypothesis costs about 8,000 cells, twice the plan's 4,200, and the
part that does not depend on N_HYP is about 48,000 cells against the plan's
23,500. The unit syntheses put most of the difference in the moment fit
(about 24,500 cells before its hypotheses, against 11,000), the 19
pre-filters (637 cells each, against 121) and the lane alignment (5,500,
against 1,600).

Every count is above 38,000, so the rule (the value whose count comes
nearest 38,000) sets ``N_HYP = 2``. The mapping with a delay target is kept,
because it saves 4.5% of the cells and the unit timing runs still left more
than 4 ns of slack on every register-to-register path at ss without wires.

At N_HYP = 2 the starting utilization of 48% gives a core of
(478,491 + 1,907,126) / 0.48 = 4.97 mm2, about 3,153 by 1,577 um in a 2:1
rectangle, close to the plan's 4.9 mm2.

Not run: N_HYP = 5 and 6 at full size (the unit syntheses of the fit and
the sums show the same 8,000 cells a hypothesis).
