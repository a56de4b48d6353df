Release 1.1 sign-off
====================

``make signoff`` ran once in one command on a clean checkout of commit a5ec8f3 (a fresh clone
with an empty build folder): synthesis, the whole layout flow to the GDS with seal ring and
fill, the scan flush, the four-state check, the floorplan check, both separation checks, the
checks of shapes above Metal5 and of the port nets, the sign-off command, and the bus plan. It
took 58 min 58 s of wall time, from 04:22 to 05:22. The layout flow's final DEF came out byte for
byte that of the working tree's run "shared-guides-4". ``make handoff`` followed in the same
checkout and built the hand-off views in 33 s. The only file that the run changed in the
checkout is the generated bus plan, so the manifest of the views marks the commit as dirty.

Verdict lines of the sign-off command:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 28 s
  PASS  placement    3 of 3 items passed, 47 s
  PASS  bench        15 of 15 items passed, 69 s
  PASS  grid         11 of 11 items passed, 81 s
  PASS  crossings    8 of 8 items passed, 84 s
  PASS  antenna      1 of 1 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  coverage     3 of 3 items passed, 172 s
  PASS  parasitics   3 of 3 items passed, 176 s
  OPEN  electrical   13 of 19 items passed, 195 s
  PASS  slack        42 of 42 items passed, 214 s
  PASS  corners      12 of 12 items passed, 214 s
  PASS  rtl          6 of 6 items passed, 248 s
  PASS  macros       11 of 11 items passed, 286 s
  PASS  clocks       13 of 13 items passed, 295 s
  PASS  constrained  19 of 19 items passed, 295 s
  PASS  sdc          23 of 23 items passed, 295 s
  PASS  exceptions   3 of 3 items passed, 295 s
  PASS  power        4 of 4 items passed, 448 s
  PASS  gatesim      22 of 22 items passed, 632 s
  PASS  ir           2 of 2 items passed, 703 s
  OPEN  routing      5 of 6 items passed, 810 s
  PASS  mutants      2 of 2 items passed, 1232 s
  PASS  lvs          26 of 26 items passed, 1409 s
  PASS  drc          3 of 3 items passed, 2567 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN kunming (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Both open items are faults of the command, each with the project's own check standing in (run
record "Port nets and shapes above Metal5"); their pending rows were tried again by this run and
still fail the same way:

::

  fail top_layer: 43 nets above Metal5: clk on TopMetal2 at 1144.000 2285.000 um, ... [open: tool: ...]
  fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pad_gpio_0.u_cell/pad 1.039e+04 fF (at most 1e+04) [open: tool: ...]

The items of the two targets that release 1.0 missed, and the tightest of the others, as the
command wrote them in its report (items of the slack and clocks checks):

::

  pass setup/func/slow_1p08V_125C: 0.27665 ns (at least 0), mem_ad[0] to u_mem.u_bus.sampled_data[0]$_DFFE_PN0P_/D
  pass output_setup/func/slow_1p08V_125C: 0.25624 ns (at least 0), u_mem.u_bus.ad_release[1]$_DFF_PN0_/Q to mem_ad[1]
  pass output_hold/func/slow_1p08V_125C: 0.20918 ns (at least 0), u_mem.u_bus.mem_cs_n[1]$_DFFE_PN1P_/Q to mem_cs_n[1]
  pass hold/func/fast_1p32V_m40C: 0.067416 ns (at least 0), u_cpu0.u_w_payload.q[153]$_DFF_P_/Q to u_cpu0.data_miss_pc[14]$_DFF_P_/D
  pass slew/func/typ_1p20V_25C: 97.769 ps (at most 150), u_cpu1.u_regfile.g_word[12].word[21]$_DFF_PN0_/CLK; 0 of 7496 pins over

The project's checks in the same run: router markers, antenna nets and wiring faults 0 after
routing and after the ECO; scan flush 8 of 8 chains; four-state check 10 of 10 signals in each
``mode_sel``; floorplan check passed, every unit with all its cells in its fence or guide
(``u_monitor`` 238 x 159 µm, ``u_spi`` 295 x 159 µm); separation of the cores at placement and
after routing at least 69.6 µm; 43 port pins and no wire or via of a signal net above Metal5;
43 port nets without wire; bus plan 28 stages, 0 misses.

Figures
-------

=============================== ======================================== ==================
Figure                          release 1.1                              release 1.0
=============================== ======================================== ==================
setup slack, func, slow         +0.256 ns (typical +0.474, fast +0.596)  -0.171 ns
hold slack, worst               +0.067 ns (fast, func and shift)         +0.055 ns
setup slack, shift, slow        +0.711 ns                                +1.285 ns
memory bus outputs, slow        +0.256 ns setup, +0.209 ns hold          +0.191, +0.160
recovery, removal               +1.115 ns, +0.340 ns                     +0.125, +0.471 ns
clock-pin slew at typical       97.8 ps                                  177 ps
logic cells, registers          34,388, 7,496                            34,388, 7,496
cell area                       892,046 µm² (macros 781,254 µm²)         894,387 µm²
die, core                       2,390 µm square, 1,696.8 x 1,697.2 µm    the same
wire length                     5.83 m, 496,772 vias, none above Metal5  5.58 m
wire capacitance, typical       1,119.7 pF                               1,052.9 pF
power on the workload           81.4 mW                                  83.6 mW
static IR drop                  0.22% (2.7 mV)                           0.28%
DRC, kit deck                   0 markers                                0 markers
retired per 1,000 cycles        2,907, 1,938, 969                        the same
line fill at the pins           63 cycles                                63 cycles
coverage, lines and branches    94.7%, 93.2%                             the same
mutants, drawn and control      27 of 30, 19 of 20                       the same
=============================== ======================================== ==================

The record check passed: ``runs/signoff.csv`` had been renewed by ``--record`` on the working
tree's layout of run "shared-guides-4", which this run rebuilt exactly. A first release run,
started at 04:16 on commit 07a4fff, was stopped during synthesis, before any stage, because the
file still held release 1.0's figures, and their setup slack (-0.171 ns against +0.256 ns, more
than 2% of the period apart) would have failed the record check. The file was renewed (commit
84ef12b) and this run started afresh.

What changed since release 1.0
------------------------------

The flow times every step on the sign-off's own parasitics (run record "Timing on the sign-off's
parasitics"), and the fault monitor, the SPI registers and the clock and reset logic have guides
of their own (run record "Shared units in guides"). The fault monitor's worst endpoint went from
-0.171 ns to +2.747 ns at the slow corner, so its counter was not restructured and the RTL is
that of release 1.0. The wire length grew by 4% with the taller gap and the ECO's slew repair of
the scan_en tree, and the hand-off SPEF files shrank from 127 MB to 75.2 MB, because they now come
from the sign-off's extraction.
