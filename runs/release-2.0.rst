Release 2.0 layout and sign-off
===============================

Release 2.0 lays the chip out again on release 1.1's outline, pad ring, pins, fences and
guides, with the DISAGREE clear in the sources, ID 0x4B4D0200 from the metal revision's four
tie pairs, and 45 spare clusters (990 cells) placed and fixed before global placement. The
runs below are the working tree's, each a ``make gds`` from the stage that changed, at four
layout threads. The floorplan gave the same core (1,696.8 × 1,697.2 µm) and die (2,390 µm) as
release 1.1, since the spares are placed after the core is sized.

Runs
----

``spares-first-route`` placed the clusters with the first mix (21 cells) and routed the chip.
The flow's timing met (setup +0.157 ns slow, hold +0.013 ns fast), but the final stage stopped
on the clock-pin slew: 172.3 ps at the typical corner against the flow's 149.7 ps. The leaf
``clkbuf_leaf_131__1513_`` drove the two stages of the ``mode_sel`` synchronizers over 1,122
µm, because the placer had pulled ``u_sync_mode_sel_0.stage1`` 1,100 µm from its second stage,
towards its pad. The floorplan check then found the 48 core spare flops' RESET_B on tie-high
nets: the spares took the RESET_B net that most of their unit's flops use, and in the cores
that is the tie of the flops without reset.

``spares-reset-on-ties`` placed the new mix before that was known, and its placed DEF
failed the floorplan check on the same 48 flops; it was stopped at the tree stage.
``spares-sync-placement`` took the tie-driven nets out of that choice, took the mix from the
synthesized cells' own counts (22 cells, with AOI22, AO21 and XNOR2 in place of OR2 and MUX2),
and moved every synchronizer's first stage beside its second after global placement. The tree
builder still gathered the synchronizers of the input pins into one leaf with three SPI
registers 600 µm away (940 µm, 164 ps at the tree stage), and a cap on the cluster diameter
(``-sink_clustering_max_diameter 300``) left that leaf as it was (840 µm, 155 ps). Both runs
were stopped at the tree stage.

``spares-leaf-cut`` cuts every leaf whose registers span more than 300 µm in two, after the
tree and after each repair that may move sinks between leaves. Two earlier versions failed:
``spares-leaf-cut-sram`` also cut leaves that drive the SRAMs' own clock buffers and stopped on
ODB-0370 when it tried to move a pin of those fixed cells, so leaves that drive anything but
registers stay whole; ``spares-leaf-cut-tree-only`` cut only after the tree, and the timing
repair rebuilt the same wide leaf (944 µm, 165 ps at the tree stage). It routed with
the flow's setup at +0.227 ns (slow), hold at +0.033 ns (slow) and +0.029 ns (fast), and a
clock-pin slew of 103.5 ps (typical). A sign-off run without DRC and LVS on it (``spares-leaf-cut-signoff-1``) failed in its
netlist reader, which refused the 194 nets that bore a cell's name (the clusters' ties, named
after their cells, and the cut leaves' nets), so the final stage gave such nets a suffix. The
second attempt (``spares-leaf-cut-signoff-2``, stopped before gatesim and mutants) passed every check but one item of ``electrical``: the slew at
``u_cpu0.u_icache.u_tag.u_macro/A_DIN[8]`` was 0.815 ns at the slow corner against the macro's
0.595 ns. The net's driver, an AND2 beside the tag pair, reached the pin through a chain of
repair buffers that wandered 2.5 mm through the central channel. Cluster ``u_cpu0.spare_04``
stood in the 40 µm strip over the tag pair, which holds the SRAMs' drivers, and the repair
found no room beside them. The flow's own report had shown the miss (``max_slew_violations
1``), and the ECO's repair, which only resizes on the routed chip, left it.

``spares-routed`` keeps every cluster 40 µm from every macro. The core clusters' registers
then stand up to 376 µm from their nearest cluster (225 to 243 µm before), and the flow's own
slew report came out clean. Its layout took 29 min from the tree stage to the GDS, and its
flow figures were setup +0.142 ns (slow), hold +0.042 ns (fast) and a clock-pin slew of
105.8 ps (typical).

After the sign-off run of the working tree (below), the spare clusters' tie nets and the cut
leaves' nets were given their ``_net`` suffix where they are made (commit 61c7322), and the final
stage now fails on a net that bears a cell's name instead of renaming it. The names that reach
the final DEF are the same. A rerun from the floorplan to the tree stage (``spares-net-names``)
gave DEFs equal to those of ``spares-routed`` at placement and after the tree, byte for byte
once the old names are given the suffix. The final stage's check was seen failing on the ECO
database of ``spares-routed``, made before the change (``net u_cpu0.spare_00.tie_0 bears the
name of a cell``), and passing on its final database. The stages after the tree were first run
with this change in ``spares-head`` and in the release run (below).

The sources' own sign-off checks (lock, design, bench, coverage, mutants) failed twice on the
way. First every bench run failed: a passing run now ended in ``$finish`` followed by the
failing branch, which Verilator runs to the end of the time step, so the failing branch became
an ``else``. Then the bench did not build, because a comment that began with the word
"Verilator" was read as a pragma. Both were fixed in the testbench before it landed.

Sign-off of the working tree
----------------------------

``signoff run signoff/kunming.toml --record -j 8`` on the layout of ``spares-routed`` (sources
of commit c5c5f78, with the bus plan chapter regenerated from that layout) took 94 min 6 s, the
DRC deck ending last at 5,638 s. It renewed ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  crossings    8 of 8 items passed, 164 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  placement    3 of 3 items passed, 194 s
  PASS  antenna      1 of 1 items passed, 230 s
  PASS  grid         11 of 11 items passed, 283 s
  PASS  coverage     3 of 3 items passed, 288 s
  PASS  parasitics   3 of 3 items passed, 334 s
  OPEN  electrical   13 of 19 items passed, 335 s
  PASS  slack        42 of 42 items passed, 340 s
  PASS  corners      12 of 12 items passed, 341 s
  PASS  constrained  19 of 19 items passed, 488 s
  PASS  clocks       13 of 13 items passed, 488 s
  PASS  exceptions   3 of 3 items passed, 489 s
  PASS  sdc          23 of 23 items passed, 489 s
  PASS  macros       11 of 11 items passed, 584 s
  PASS  rtl          6 of 6 items passed, 603 s
  PASS  power        4 of 4 items passed, 1019 s
  OPEN  routing      5 of 6 items passed, 1253 s
  PASS  ir           2 of 2 items passed, 1467 s
  PASS  gatesim      24 of 24 items passed, 1485 s
  PASS  mutants      2 of 2 items passed, 2074 s
  PASS  lvs          26 of 26 items passed, 2554 s
  PASS  drc          3 of 3 items passed, 5638 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN kunming (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, levels, faults, record

The open items are the two 'tool:' rows of release 1.1, unchanged in cause: 24 bidirectional
pad pins at 10.36 to 10.39 pF against the tables' 10 pF in both modes and at every corner, and
the 43 bond pads' TopMetal2 port pins counted as signal wiring. The project's checks on the
same layout all passed: the floorplan check on the placed and the routed DEF (0 misses, the
clusters included), separation on both (7,586 registers), ``make metal-revision`` (revision 0 on
4 bits, netlist agrees), ``make revision-gatesim`` (0x4B4D0200, and 0x4B4D0201 and 0x4B4D0208
with bits 0 and 3 moved), the scan flush (8 of 8 chains), the four-state check (10 of 10 in
each of the four modes), ``make top-layer``, ``make port-nets`` and the bus plan (28 stages, 0
misses). ``make saturation`` passed on the same RTL in 10 min 25 s (DISAGREE2 counted to
65,535 in 21,130,446 cycles). ``make handoff`` built 14 views in 36 s, with 990 spare cells and
8 revision cells listed.

Figures
-------

The release run's figures are equal to those of the working tree's runs ``spares-routed`` and
``spares-routed-signoff``, whose layout it repeated byte for byte. Setup slack is the worse of
register setup and output setup at each corner.

=============================== ======================================== ==========================
Figure                          release-2.0, equal to spares-routed      release 1.1
=============================== ======================================== ==========================
logic cells (synthesis)         34,756, spares left out                  34,388
spare cells                     990 in 45 clusters                       none
registers                       7,496, and 90 spare flops                7,496
cells placed, all kinds         49,130                                   48,770
cell area, utilisation          902,245 µm², 58.5%                       892,046 µm², 58.1%
setup slack, func               +0.142 ns slow, +0.505 typical, +0.632   +0.256, +0.474, +0.596
                                fast
hold slack, worst               +0.042 ns (fast, func and shift)         +0.067 ns
clock-pin slew at typical       105.8 ps                                 97.8 ps
static IR drop                  0.21% (2.5 mV)                           0.22% (2.7 mV)
power on the workload           82.8 mW                                  81.4 mW
wire length, vias               5.60 m, 483,438                          5.83 m, 496,772
coverage, lines and branches    95.0%, 93.5%                             94.7%, 93.2%
mutants, drawn and control      27 of 30, 19 of 20                       the same
retired per 1,000 cycles        2,907, 1,938, 969                        the same
line fill at the pins           63 cycles                                63 cycles
sign-off command's run time     87 min (release run), 94 min 6 s         about 43 min of DRC alone
                                (spares-routed-signoff)
whole ``make signoff``          132 min 30 s (release run)               58 min 58 s (release run)
=============================== ======================================== ==========================

Setup slack at the slow corner fell from +0.256 to +0.142 ns and hold from +0.067 to +0.042 ns,
both with margin left. The logic cells grew by 368, the DISAGREE clear and the revision's read
path, and the sum with the spares (35,746) stays far under the ceiling of 67,000.

Release run
-----------

``make signoff`` ran once in one command on a clean checkout of commit e1098e1 (a fresh clone
with an empty build folder), from 23:54 on 2026-12-21 to 02:07 on 2026-12-22, 132 min 30 s of
wall time: synthesis, the layout flow to the final database (16 min), the GDS with seal ring
and fill (9 min), the scan flush, the four-state check, the floorplan check and separation on
the placed and the routed DEF, ``make top-layer``, ``make port-nets``, ``make metal-revision``,
``make revision-gatesim``, ``make saturation``, the bus plan, and the sign-off command (87 min,
DRC ending last at 5,207 s). The checkout was unchanged afterwards (``git status`` empty).

The layout flow's final DEF and netlist came out byte for byte those of ``spares-routed``
(sha256 b4cb9505… and 513e9112…), and the GDS differs from that run's only in the time stamps
of its library and cell headers (338 structure records and the library record; every other
record of the 15,819,366 is equal). So the stages after the tree, which had not been run with
the net-name change of commit 61c7322, give the same layout. A ``make`` in the working tree at
commit e1098e1 (run ``spares-head``, started for the hand-off views) redid the stages from the
scan swap to the final stage, since the flow's scripts had changed, and also gave final DEF
b4cb9505….

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 39 s
  PASS  bench        16 of 16 items passed, 136 s
  PASS  crossings    8 of 8 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  placement    3 of 3 items passed, 181 s
  PASS  antenna      1 of 1 items passed, 218 s
  PASS  grid         11 of 11 items passed, 266 s
  PASS  parasitics   3 of 3 items passed, 333 s
  OPEN  electrical   13 of 19 items passed, 334 s
  PASS  slack        42 of 42 items passed, 335 s
  PASS  corners      12 of 12 items passed, 354 s
  PASS  macros       11 of 11 items passed, 435 s
  PASS  coverage     3 of 3 items passed, 460 s
  PASS  rtl          6 of 6 items passed, 584 s
  PASS  clocks       13 of 13 items passed, 585 s
  PASS  constrained  19 of 19 items passed, 586 s
  PASS  sdc          23 of 23 items passed, 586 s
  PASS  exceptions   3 of 3 items passed, 586 s
  PASS  power        4 of 4 items passed, 958 s
  OPEN  routing      5 of 6 items passed, 1431 s
  PASS  ir           2 of 2 items passed, 1502 s
  PASS  gatesim      24 of 24 items passed, 1932 s
  PASS  mutants      2 of 2 items passed, 2716 s
  PASS  lvs          26 of 26 items passed, 2737 s
  PASS  drc          3 of 3 items passed, 5207 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN kunming (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

The open items are the two 'tool:' rows, tried again in this run with the same results: 24
bidirectional pad pins at 10.36 to 10.39 pF against the tables' 10 pF in both modes and at every
corner, and 43 nets above Metal5, each a bond pad's TopMetal2 port pin. ``record`` compared the
run's figures with ``runs/signoff.csv`` (written by ``spares-routed-signoff``) and passed all
21, so that file stays as it is. Every figure of the sign-off command equals that of
``spares-routed-signoff`` to the digits given under Figures.

The project's checks in the same command: floorplan check on the placed and the routed DEF
(0 misses each; 8 clusters and 176 spare cells in each core, 5 and 110 in the voter's guide, 4
and 88 in each of u_mem, u_monitor, u_spi and u_clkrst), separation on both (0 misses, 7,586
registers; fences 69.6 µm apart, cells 86.9 µm placed and 73.5 µm routed), the scan flush (8
of 8 chains, 835/834 per core chain and 1,289/1,288 in the others), the four-state check (10 of
10 signals in each of the four modes), ``make top-layer`` (43 port pins, 0 wires or vias of
signal nets above Metal5), ``make port-nets`` (43 nets, 0 faults), ``make metal-revision``
(revision 0 on 4 bits, netlist agrees), ``make revision-gatesim`` (ID 0x4B4D0200, and
0x4B4D0201 and 0x4B4D0208 with bit 0 and bit 3 moved), ``make saturation`` (DISAGREE2 counted
to 65,535 in 21,130,446 cycles) and the bus plan (28 stages,
0 misses).

``make handoff HANDOFF_RUN=release-2.0`` followed in the same checkout and built the 14 views in
30 s. The manifest names commit e1098e18975a58388574994b231817aa3f0c5321 without a change, and
the database 9_final.odb of 00:10 (sha256 f25890e4bed9d909…); the spare list holds 990 cells
and is equal to the working tree's, and the revision list holds the 8 tie cells. The release
commit is tagged ``v2.0``.

The sign-off command's guide now warns that a timing view written from constraints with
``set_driving_cell`` counts that cell into every arc from the input. The hand-off's Liberty
views of the working tree (layout ``spares-head``) were written again by a trial copy of the
view stage that read the constraints without that command: all three files came out byte for
byte the same as before, so the stage was left as it is. Why the driving cell leaves the views
unchanged was not looked into. The views are already written one corner in a session.

What was not run
----------------

The metal-only change that DR-22 and DR-26 call for follows the release and has not been made.
