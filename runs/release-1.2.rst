Release 1.2 sign-off
====================

``make signoff THREADS=8`` ran once in one command on a clean checkout of commit 0fed90b (a
fresh clone with an empty build folder): release 1.1's synthesis and whole layout flow to the
GDS with seal ring and fill, its own checks and bus plan; then engineering change 1 from it
(patched sources, their synthesis, the cone compare, the patch stage on release 1.1's routed
database, its GDS, its own checks and bus plan); then the sign-off command on ``kunming`` and on
``kunming-eco1``. It took 264 min 3 s of wall time, from 12:27 to 16:51; the two sign-off runs
took about 100 and 96 minutes of it, and in each the DRC deck ended last, at 5,956 s and 5,789 s
(at 2,567 s in release 1.1's run, under an earlier version of the command). ``make handoff``
followed in the same checkout and built the views of the patched chip in 28 s (12 views, 425
MB). ``git status`` in the checkout was empty after both, and the manifest names commit 0fed90b
without ``-dirty``.

Both final DEFs came out byte for byte those of the working tree's build of the same sources
(sha256 ``ab79cb32…`` for release 1.1, ``d0ec04fe…`` for the patched chip), and those of the
first attempt below.

Verdict lines, release 1.1 (``kunming``):

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    6 of 6 items passed, 58 s
  PASS  bench        15 of 15 items passed, 150 s
  PASS  crossings    8 of 8 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 278 s
  PASS  placement    3 of 3 items passed, 280 s
  PASS  coverage     3 of 3 items passed, 293 s
  PASS  grid         11 of 11 items passed, 340 s
  PASS  antenna      1 of 1 items passed, 356 s
  PASS  parasitics   3 of 3 items passed, 389 s
  OPEN  electrical   13 of 19 items passed, 390 s
  PASS  slack        42 of 42 items passed, 410 s
  PASS  corners      12 of 12 items passed, 410 s
  PASS  exceptions   3 of 3 items passed, 584 s
  PASS  constrained  19 of 19 items passed, 585 s
  PASS  clocks       13 of 13 items passed, 586 s
  PASS  sdc          23 of 23 items passed, 586 s
  PASS  rtl          6 of 6 items passed, 655 s
  PASS  macros       11 of 11 items passed, 680 s
  PASS  power        4 of 4 items passed, 816 s
  PASS  ir           2 of 2 items passed, 1368 s
  OPEN  routing      5 of 6 items passed, 1430 s
  PASS  gatesim      22 of 22 items passed, 1601 s
  PASS  mutants      2 of 2 items passed, 2101 s
  PASS  lvs          26 of 26 items passed, 2925 s
  PASS  drc          3 of 3 items passed, 5956 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN kunming (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

Verdict lines, the patched chip (``kunming-eco1``):

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  crossings    8 of 8 items passed, 210 s
  PASS  placement    3 of 3 items passed, 210 s
  PASS  coverage     3 of 3 items passed, 283 s
  PASS  antenna      1 of 1 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 337 s
  PASS  grid         11 of 11 items passed, 378 s
  PASS  parasitics   3 of 3 items passed, 433 s
  OPEN  electrical   13 of 19 items passed, 434 s
  PASS  slack        42 of 42 items passed, 449 s
  PASS  corners      12 of 12 items passed, 452 s
  PASS  macros       11 of 11 items passed, 700 s
  PASS  frozen       9 of 9 items passed, 740 s
  PASS  constrained  19 of 19 items passed, 746 s
  PASS  clocks       13 of 13 items passed, 747 s
  PASS  exceptions   3 of 3 items passed, 747 s
  PASS  sdc          23 of 23 items passed, 748 s
  PASS  rtl          6 of 6 items passed, 836 s
  PASS  power        4 of 4 items passed, 890 s
  PASS  ir           2 of 2 items passed, 1409 s
  PASS  gatesim      24 of 24 items passed, 1453 s
  OPEN  routing      5 of 6 items passed, 1633 s
  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  lvs          26 of 26 items passed, 3050 s
  PASS  drc          3 of 3 items passed, 5789 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        8 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN kunming-eco1 (not signed off): 29 passed; open: routing, electrical, goals; not applicable: levels, faults

The open items are those of ``signoff/pending``: on both chips the two faults of the command
('tool:' rows), which version 1.6d of the command still judges as before and this run tried
again, and on the patched chip the rerouted-nets target (run record "Engineering change 1"):

::

  fail top_layer: 43 nets above Metal5: clk on TopMetal2 at 1144.000 2285.000 um, ... [open: tool: ...]
  fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pad_gpio_0.u_cell/pad 1.039e+04 fF (at most 1e+04) [open: tool: ...]
  fail nets_rerouted: 908 (at most 490) [open: 908 nets rerouted against at most 490: ...]

The project's checks in the same run, on each chip: router markers, antenna nets and wiring
faults 0; scan flush 8 of 8 chains; four-state check 10 of 10 signals in each ``mode_sel``;
floorplan check passed, every unit with all its cells in its fence or guide; separation of the
cores at placement and after routing at least 69.6 µm; 43 port pins and no wire or via of a
signal net above Metal5; 43 port nets without wire; bus plan 28 stages, 0 misses, equal to the
committed chapter (``rebuilt`` check).

Before and after the change
---------------------------

From the sign-off command's report of each configuration in this run:

=================================== ============================ ============================
Figure                              release 1.1                  engineering change 1
=================================== ============================ ============================
setup, func, slow / typ / fast      +0.256 / +0.474 / +0.596 ns  +0.256 / +0.474 / +0.596 ns
hold, func, slow / typ / fast       +0.158 / +0.090 / +0.067 ns   +0.147 / +0.084 / +0.067 ns
memory bus outputs, slow            +0.256 setup, +0.209 hold    +0.256 setup, +0.209 hold
recovery, removal (slow, fast)      +1.115 ns, +0.340 ns          +1.114 ns, +0.341 ns
clock-pin slew at typical           97.8 ps                       99.5 ps
logic cells, registers              34,388, 7,496                34,652, 7,496
cell area                           892,046 µm²                   892,792 µm²
wire length, vias                   5.83 m, 496,772               5.85 m, 500,666
power on the workload               81.4 mW                      81.4 mW
static IR drop, VDD                 0.22%                        0.22%
coverage, lines and branches        94.7%, 93.2%                 95.0%, 93.5%
mutants, drawn and control          27 of 30, 19 of 20           27 of 30, 19 of 20
bench runs, gate-level runs         15, 22                       16, 24
DRC markers                         0                            0
=================================== ============================ ============================

The patched chip's own figures: cells added 223 (at most 260), removed 126 (at most 155), moved
0 (at most 10), resized 0, nets rerouted 908 (at most 490, missed); frozen check 9 of 9 items,
each with 0 changes, and none of the 126 excepted names unused.

First attempt
-------------

A first release run, on commit dd1b0bf from 11:04, failed the ``rebuilt`` check of ``kunming``:
its bus plan gave the shadow stage 3,739 µm of Metal5 where the committed chapter has 3,738.
The bus plan summed the wire lengths of a set of nets in the order that Python iterates it,
which follows the interpreter's hash seed, and the sum lay so close to a half that the rounding
followed the order (seeds 0 to 5 gave 3,738, 3,738, 3,739, 3,739, 3,738 and 3,738 on the same
DEF). The bus plan now sums exactly (``math.fsum``) over the nets in sorted order, and gives the
committed figures for both chips under every seed tried (commit 0fed90b). The run's layouts were
kept: its ``kunming`` sign-off run was stopped after that failure, and the sign-off command was
then run on ``kunming-eco1`` in that checkout from 12:27 to 14:07, with the verdict line

::

  SIGNOFF OPEN kunming-eco1 (not signed off): 29 passed; open: routing, electrical, goals; not applicable: levels, faults

and the same figures as above but for the simulators' run times. Its DRC took 5,933 s, as the second release run was loading the
machine beside it.
