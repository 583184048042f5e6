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
nearest 38,000) sets ``N_HYP = 2``.

The first global placement of that netlist showed the cost of a target of
one full period. ABC had stretched the axis pick of the fit to 11.8 ns of
cells (0.87 ns of slack at ss without wires), and with wires and the scan
multiplexer it missed by 1.4 ns at global placement:

::

   u_moment_fit.bp_magnitude_q[0] -> u_moment_fit.finalist_value_q[1][19]
   data arrival 13.832, required 12.436, slack -1.396 (VIOLATED)

ABC's target must leave room for wires, clock skew, the scan flip-flop and
the derate, so it is set to 8 ns, the logic part of the 10 ns stage budget
less a margin. At N_HYP = 2 the netlist then has 66,062 cells
(485,371 um2), 3.7% more than with the 13.333 ns target, and the worst fit
path has 4.18 ns of slack at ss without wires. With 10 ns the worst fit path
kept only 2.88 ns. The counts stay far above 38,000 for every N_HYP, so the
choice of N_HYP does not change.

.. table:: ABC delay target at N_HYP = 2

   ==========  ======  ===========  ================  ===================================
   target      cells   area (um2)   worst fit slack   worst delay_sum slack
   ==========  ======  ===========  ================  ===================================
   13.333 ns   63,682  478,491      0.87 ns           not measured
   10 ns       66,062  485,118      2.88 ns           4.41 ns
   8 ns        66,062  485,371      4.18 ns           4.41 ns
   ==========  ======  ===========  ================  ===================================

Slack here is OpenSTA at ss_100C_1v60 on the mapped netlist, with ideal
clocks and no wires.

At N_HYP = 2 with the 8 ns target the starting utilization of 48% gives a
core of (485,371 + 1,907,126) / 0.48 = 4.98 mm2, about 3,157 by 1,579 um in
a 2:1 rectangle, close to the plan's 4.9 mm2.

Not run: N_HYP = 5 and 6 at full size (the unit syntheses of the fit and
the sums show the same 8,000 cells a hypothesis).
