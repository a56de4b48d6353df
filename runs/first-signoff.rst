First sign-off run
==================

The routed chip of the run "Routed chip with the wider ring margin" went through the whole
sign-off command in both modes (``signoff run signoff/kunming.toml``). A first run without the
decks showed three configuration faults, which were mended before the recorded run: the
comparisons with the RTL held only ``scan_en`` low, so the test muxes that bring the chain ends
to ``gpio[15:8]`` differed (now ``test_mode`` is held too); the pads' pad pins were judged by
their own Liberty limits under the 10 pF board load (now listed as pins facing the board); and
the shift-mode tester delays counted from the mean clock arrival instead of the pin edge.

What passes: lock, design, size, structure, crossings, bench, coverage, mutants, equivalence
with the synthesized netlist and with the RTL, grid, antenna, parasitics, corners, macros,
constrained, exceptions, sdc, power (90.1 mW on the workload), static IR drop (0.38%, limit
3%) and LVS.

What misses, with its figure (each had a row in ``signoff/pending``):

================================= ======================= =============================================
Item                              Figure                  Cause
================================= ======================= =============================================
setup, func, every corner         -19.7 ns slow           inout pins under the port model (10 pF driven
                                                          by sg13g2_buf_4); -0.08 ns between registers
electrical capacitance            10.4 pF on 1.2 pF       the same port model on gpio and mem_ad
output hold, func slow and typ    -1.53 ns, -0.29 ns      mem_ad enable arcs through the pad differ by
                                                          2.5 ns against a 3.0 ns window
output setup, func slow           -0.060 ns               mem_we_n against the falling mem_clk
recovery, func slow               -0.026 ns               reset synchronizer to three SPI clears
hold, shift                       up to -0.31 ns          SPI frame registers on clk in shift; the
                                                          flow repairs hold in func only
clock port skew                   0.555 ns (0.5)          memory bus sampling registers
clock slew at typical             414 ps (150)            clock gates driving up to 205 flops
placement legal                   255 fill cells          fill straddles the region edges
routing top layer                 43 pad pin shapes       bond pads' TopMetal2 pins (tool)
gatesim, final netlist            reset run               the bench's scan_en window assumes RTL
DRC, kit deck                     11 density markers      global GatPoly 13.0%, Metal1 31.7%, Metal2
                                                          27.7%; 800 µm windows of Metal2 and Metal3
================================= ======================= =============================================

The kit deck also marks 1,119 places where a bond pad meets its I/O cell (Pad.fR on Metal2 to
TopMetal2), inside the pad cells, which the command does not count. The deck took 44 minutes.

Figures from the recorded run (``runs/signoff.csv``); the first run without decks gave the same
timing figures in the functional mode. The shift-mode tester window was widened to 5 to 10 ns
after this run, and the timing checks were recorded again with it.

Verdict lines of the recorded run, which ran before its misses were listed, so it ends in
FAIL rather than OPEN:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  bench        15 of 15 items passed, 61 s
  PASS  crossings    8 of 8 items passed, 85 s
  FAIL  placement    2 of 3 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  coverage     3 of 3 items passed, 160 s
  PASS  grid         11 of 11 items passed, 166 s
  PASS  antenna      1 of 1 items passed, 166 s
  PASS  parasitics   3 of 3 items passed, 169 s
  FAIL  electrical   13 of 19 items passed, 170 s
  PASS  corners      12 of 12 items passed, 171 s
  FAIL  slack        29 of 42 items passed, 171 s
  PASS  rtl          6 of 6 items passed, 250 s
  PASS  constrained  19 of 19 items passed, 287 s
  FAIL  clocks       13 of 16 items passed, 287 s
  PASS  sdc          23 of 23 items passed, 287 s
  PASS  exceptions   3 of 3 items passed, 287 s
  PASS  power        4 of 4 items passed, 405 s
  FAIL  routing      5 of 6 items passed, 538 s
  PASS  macros       11 of 11 items passed, 538 s
  FAIL  gatesim      21 of 22 items passed, 639 s
  PASS  ir           2 of 2 items passed, 732 s
  PASS  mutants      2 of 2 items passed, 1118 s
  PASS  lvs          25 of 25 items passed, 1390 s
  FAIL  drc          3 of 8 items passed, 2617 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kunming (not signed off): 22 passed; failed: gatesim, placement, routing, drc, slack, clocks, electrical; not applicable: frozen, rebuilt
