Release 1.0 sign-off
====================

``make signoff`` ran once in one command on a clean checkout of commit 9eace99 (a fresh clone
with an empty build folder): synthesis, the whole layout flow to the GDS with seal ring and
fill, the scan flush, the four-state check, both separation checks, the checks of shapes above
Metal5 and of the port nets, the sign-off command, and the bus plan. It took 57 min 55 s of
wall time (236 min of processor time), from 23:03 to 00:01. ``make handoff`` followed in the
same checkout and built the hand-off views in 20 s. The only file that the run changed in the
checkout is the generated bus plan, so the manifest of the views marks the commit as dirty.

Verdict lines of the sign-off command:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  bench        15 of 15 items passed, 70 s
  PASS  placement    3 of 3 items passed, 71 s
  PASS  crossings    8 of 8 items passed, 76 s
  PASS  grid         11 of 11 items passed, 90 s
  PASS  antenna      1 of 1 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 111 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  parasitics   3 of 3 items passed, 151 s
  OPEN  electrical   13 of 19 items passed, 152 s
  FAIL  slack        41 of 42 items passed, 154 s
  PASS  corners      12 of 12 items passed, 154 s
  PASS  macros       11 of 11 items passed, 158 s
  PASS  rtl          6 of 6 items passed, 201 s
  PASS  constrained  19 of 19 items passed, 291 s
  FAIL  clocks       11 of 13 items passed, 291 s
  PASS  sdc          23 of 23 items passed, 292 s
  PASS  exceptions   3 of 3 items passed, 292 s
  PASS  power        4 of 4 items passed, 377 s
  PASS  gatesim      22 of 22 items passed, 679 s
  PASS  ir           2 of 2 items passed, 711 s
  OPEN  routing      5 of 6 items passed, 788 s
  PASS  mutants      2 of 2 items passed, 1215 s
  PASS  lvs          26 of 26 items passed, 1356 s
  PASS  drc          3 of 3 items passed, 2511 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       14 of 21 items passed, 0 s
  SIGNOFF FAIL kunming (not signed off): 25 passed; failed: slack, clocks, record; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

The layout flow's own checks of the same run: the router left 0 markers, 0 antenna nets and 0
wiring faults after detailed routing and after the ECO stage; scan flush 8 of 8 chains, each
shifting one bit a cycle; four-state check 10 of 10 signals in each ``mode_sel``; separation of
the cores' cells at placement and after routing at least 69.6 µm; 43 port pins and no wire or
via of a signal net above Metal5; 43 port nets without wire; bus plan 28 stages, 0 misses.

Misses
------

The failing lines of the run:

::

  fail setup/func/slow_1p08V_125C: -0.17109 ns (at least 0), u_monitor.events[6]$_DFF_PN0_/Q to u_monitor.last_events[14]$_DFFE_PN0P_/D; 1 of 16280 endpoints miss
  fail slew/func/typ_1p20V_25C: 177.26 ps (at most 150), u_monitor.thresh_equal[6]$_DFFE_PN0P_/CLK; 18 of 7496 pins over
  fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pad_gpio_0.u_cell/pad 1.039e+04 fF (at most 1e+04) [open: tool: ...]
  fail top_layer: 43 nets above Metal5: clk on TopMetal2 at 1144.000 2285.000 um, ... [open: tool: ...]
  fail cell_area_um2: 8.9439e+05, recorded as 9.1292e+05 (within 1.83e+04)

Four items fail. Two are faults of the command, each with the project's own check standing in
(run record "Port nets and shapes above Metal5"):

* ``routing``, ``top_layer``: the 43 bond pads' TopMetal2 port pins are counted as signal
  wiring above Metal5.
* ``electrical``, ``capacitance/*``: the 24 bidirectional pads are held to 10.39 pF against their
  tables' 10 pF, the sum of the board load and the pad pin's own capacitance.

Two are targets missed after three attempts, both in the fault monitor, whose logic stands in the
full rows between the south and north fences:

* ``slack``, ``setup/func/slow_1p08V_125C``: -0.171 ns on one endpoint,
  ``u_monitor.events[6]`` to ``u_monitor.last_events[14]``. The path runs through 21 cells and
  200 to 300 fF wires, and its launching register is clocked 0.6 ns after the capturing one. The
  flow's extraction, about 11% lighter than the sign-off's maximum wires at the slow corner,
  reads it as met by 0.45 ns.
* ``clocks``, ``slew/*``: 177 ps at the typical corner (limit 150) on 18 clock pins of one leaf
  buffer of the fault monitor; the flow's own report gives that leaf 160 ps.

The ``record`` check also failed, because ``runs/signoff.csv`` still held the figures of the first
sign-off run. They were renewed with ``--record`` on the checks that give them (slack, power,
routing, size, exceptions and constrained) on this run's layout, and the file was committed.

Attempts on the two targets
---------------------------

=========================================== ================== ==================
Attempt                                     setup, slow        clock slew, typical
=========================================== ================== ==================
ECO with 0.3 ns of setup margin; tree       -0.203 ns          187 ps, 47 pins
buffers placed by their loads
the same, every slew held under 1 ns,       -0.171 ns          177 ps, 18 pins
leaves moved into the nearest region and
strengthened beyond 40 µm (this run)
ECO with 0.5 ns of setup margin, leaves     -0.164 ns          172 ps, 3 pins
over 0.2 ns at the slow corner enlarged
the same with 0.8 ns and 0.18 ns            -0.143 ns          172 ps, 3 pins
=========================================== ================== ==================

The first row is an intermediate routed chip (run record "Memory bus window at the pins"), the
second this run, and the last two an ECO stage rerun on this run's routed database with those
changes (``signoff run --only slack,clocks,electrical`` on a copy of the configuration that names
that DEF). Neither closed an item, and neither was kept: the flow stays that of the release. The
flow's own timing of the ECO read the fault monitor's path as met in every case. What limits both is the fault monitor's place in the rows between the fences, which are
filled by the shared units' logic, so that its cells sit far apart and its clock leaves stand
away from their registers. Moving it into a region of its own, or giving its threshold compare a
pipeline register, are the next steps.

Figures
-------

=============================== ========================================
Figure                          release run
=============================== ========================================
setup slack, func, slow         -0.171 ns (typical +0.384, fast +0.551)
hold slack, worst               +0.055 ns (fast, shift and func)
setup slack, shift, slow        +1.285 ns
clock slew at typical           177 ps
clock latency, slow             2.59 ns mean (the clock check's figure)
logic cells                     34,388 (37,068 synthesized cells)
registers                       7,496
cell area                       894,387 µm² (macros 781,254 µm²)
die, core                       2,390 µm square, 1,696.8 x 1,697.2 µm
wire length                     5.58 m, none above Metal5
power on the workload           83.6 mW
static IR drop                  0.28% (3.3 mV)
DRC, kit deck                   0 markers
retired per 1,000 cycles        2,907, 1,938, 969
line fill at the pins           63 cycles
coverage, lines and branches    94.7%, 93.2%
mutants caught                  27 of 30 drawn, 19 of 20 control
=============================== ========================================

The bus plan of this run gives the worst stage slacks at the slow corner: retire buses +2.366 ns
setup and +0.250 ns hold, verdict, resync and shadow write +0.847 and +0.554 ns, memory port
buses +2.100 and +0.352 ns, group hits +0.197 and +1.956 ns (chapter "Bus plan").
