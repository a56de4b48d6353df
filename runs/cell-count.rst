Cell count and store-queue depth
================================

The first synthesis of the complete RTL, with four store-queue entries, gave 36,775 logic cells
(buffers and ties aside, as the sign-off size check counts them), 7,925 of them registers. The
plan is about 33,500 cells. The store-queue depth is the parameter that moves the count, so the
design was synthesized again at two and three entries.

========= ============ =========== ==========
SQ_DEPTH  logic cells  registers   synthesis
========= ============ =========== ==========
4         36,775       7,925       39,589 cells with buffers
3         about 35,650 7,703       38,494
2         34,522       7,481       37,150
========= ============ =========== ==========

Two entries come nearest to 33,500, so ``SQ_DEPTH`` is 2. An entry costs about 1,100 cells over
the three cores, twice the plan's estimate of 600, because each entry has its own clock gate,
parity and head multiplexer leg. The count stays 1,022 cells (3%) above the plan. The three-entry
figure is interpolated from its synthesis total and was not run through the size check. Nothing
was padded or cut to move the count.

Figures from ``signoff run --only size`` on the netlists of ``tools/synth.tcl`` at each depth.
