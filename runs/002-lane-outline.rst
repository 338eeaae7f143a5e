Run 002: lane placed in the planned outline
===========================================

The lane was first placed in the plan's outline of about 97 x 175 um, sized for
24,000 cells at 0.14 um2 a cell. The real lane synthesizes to fewer cells
(20,971) but larger ones: its 8,825 registers are scan flops, and its cell area
is about 3,750 um2 beside 5,769 um2 of macros. The placed utilization came to
64% against the target of 54%.

The outline follows the utilization target, which the specification fixes, so
the lane was widened to 115.3 x 175.2 um at the same height. Run 003 placed it
at 54.1%. The top grows to 657 x 196 um as a result. The outline is fixed at RTL
freeze from the first routed pass.

Only utilization was read in this run; its timing was not used.
