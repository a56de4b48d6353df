Release notes
=============

Release 3.3
-----------

Release 3.3 is release 3.2 with the core ring's TopMetal2 lines 7 µm wide and 5 µm apart, where
they were 8 µm and 3 µm, so that the ring keeps the space that the kit recommends beside wide
TopMetal2 lines (rule TM2.bR, run record "TopMetal2 ring spacing"), commit d5f3a41. RTL, pins,
package, board, floorplan, placement, clock tree and every signal net are release 3.2's, and ID
reads 0x4B4D0201. Its figures come from one ``make signoff`` on a clean checkout of that commit
with an empty build folder, beside the locked limits (run "release-3.3").

Changes:

* The ring's TopMetal1 lines keep 8 µm and 3 µm, and both rings still take 23 µm beside the core.
  Only shapes on TopMetal1 and TopMetal2 and the VDD and VSS pin shapes of the hand-off views
  change.
* The sign-off's DRC also runs an own rule deck for TM2.bR (``signoff/rules``), which the kit's
  main and extra rules leave out. It found the two places on release 3.2's GDS and finds none
  on release 3.3's.
* The bench's workload run fails a stream that retires fewer than 950 instructions per 1,000
  cycles, 95% of one a cycle. A load-use interlock that stalls behind every instruction now
  fails it (1,059 instructions in 2,135 cycles for each stream); in release 3.2 that fault
  passed every bench run.

The release run took 54 min 16 s at eight threads, 39 min 20 s of it in the sign-off command
(peak 19.6 GB). The sign-off command gave SIGNOFF OPEN with 28 checks passing, the lock, the
record, the goals, the antenna check, DRC with the own deck and LVS among them, and only the
three rows of ``signoff/pending`` open, as in release 3.2. Its placed and routed DEF and its GDS
equal those of the working run ring-space byte for byte. Figures of the release run beside
release 3.2's:

================================= ======================= ==========================================
Figure                            Release 3.2             Release 3.3
================================= ======================= ==========================================
TM2.bR places in the GDS          2                       0
setup, func, slow / typ / fast    +0.038 / +0.458 /       +0.038 / +0.458 / +0.555 ns
                                  +0.555 ns
hold, every mode and corner       +0.038 ns               +0.038 ns
static IR drop, VDD               0.23%                   0.229%
power on the workload             82.3 mW                 82.3 mW
wire, vias                        5.573 m, 479,858        5.573 m, 479,858
mutants, all and control          27 of 30, 19 of 20      27 of 30, 19 of 20
================================= ======================= ==========================================

The hand-off views were built in the same checkout (``make handoff HANDOFF_RUN=release-3.3``,
15 views in 11 s, manifest naming commit d5f3a41), with the pad list, a spare list that marks
all 924 spares free, and ``metal_revision.csv`` giving revision 1; the checkout was unchanged
afterwards.

Known weaknesses: those of release 3.2 below, but the first two, still stand. The kit's full
deck with its recommended rules was not run on release 3.3's GDS; its TopMetal1 and TopMetal2
tables with those rules passed in run ring-space.

Release 3.2
-----------

Release 3.2 is release 3.1 with one defect of its RTL mended (DR-44), laid out again from
synthesis on the same floorplan and die, commit 39c9086. Its figures come from one ``make
signoff`` and one ``make handoff`` on a clean checkout of that commit with an empty build folder,
beside the locked limits (run "release-3.2b", run record "Stopped core"). An earlier release run
("release-3.2") of commit 77053b5, before the ECO stage's routing steps became one proc and the
documents were brought up to date, rebuilt the same GDS and was ended before its sign-off command
could finish.

Change at the pins, with a test of the bench that failed on release 3.1's RTL:

* A core that runs alone (in independent mode, and ``u_cpu2`` in dual mode) stops at a
  store-queue pointer parity error of its own queue, as at an illegal instruction: IRQ bit 2
  and STATUS.10:8 report it, its queued stores are discarded, it sweeps its tag valid bits, and
  it restarts from the shadow state when a later mode makes it a group member (interface
  chapter, Redundancy modes). In release 3.1 such a core never finished and a later mode change
  waited for ever.

Pins, package, pad order, board, floorplan and ID (0x4B4D0201) are release 3.1's. The layout's
ECO stage now also puts an antenna diode beside a gate pin that its repairs leave failing, which
took one GPIO input's net in this layout.

The sign-off command gave SIGNOFF OPEN with 28 checks passing, the lock, the record, the die
goal, the antenna check, DRC and LVS among them, and only the three rows of ``signoff/pending``
open: the two faults of the command (43 port pins above Metal5, 10.39 pF at the inout pads on
10 pF) and the ``spi_cs_n`` synchronizer's spi_sck-launched path (release 3.1, below). Its layout
equals that of the recording run queue-stop-2 byte for byte, and every recorded figure equals
queue-stop-2's. Figures of the release run beside release 3.1's:

================================= ======================= ==========================================
Figure                            Release 3.1             Release 3.2
================================= ======================= ==========================================
logic cells                       34,582                  34,594
wire, vias                        5.844 m, 504,845        5.573 m, 479,858
setup, func, slow / typ / fast    +0.009 / +0.489 /       +0.038 / +0.458 / +0.555 ns
                                  +0.590 ns
hold, every mode and corner       +0.026 ns               +0.038 ns
clock-pin slew at typical         97.4 ps                 86.8 ps
power on the workload             82.4 mW                 82.3 mW
static IR drop                    0.26%                   0.23%
mutants, all and control          27 of 30, 19 of 20      27 of 30, 19 of 20
================================= ======================= ==========================================

The hand-off views were built in the same checkout (``make handoff HANDOFF_RUN=release-3.2b``,
15 views in 30 s, manifest naming commit 39c9086), with the pad list, a spare list that marks
all 924 spares free, and ``metal_revision.csv`` giving revision 1; the checkout was unchanged
afterwards.

Known weaknesses:

* ``kunming:drc:rule/TM2.bR``, 2 places: the core ring's VDD and VSS lines on TopMetal2, 8 µm
  wide, stand 3 µm apart along the south and north sides, against the 5 µm that the kit
  recommends beside a TopMetal2 line wider than 5 µm over a run of more than 50 µm. The
  sign-off's DRC runs the kit's main and extra rules, which leave this rule out, and passed
  (run record "TopMetal2 ring spacing"). The flow has drawn the ring with these sizes since its
  first commit, so every earlier release was drawn with the same ring; their GDS were not
  checked for this rule.
* The bench's workload run printed the retire rates without judging them, so a load-use
  interlock that stalls behind every instruction, which halves each stream's rate, passed every
  bench run. Only the sign-off's goals, outside CI, would have failed it.
* The sign-off's ``constrained`` check stays open on the path from ``spi_cs_n`` into the
  synchronizer of the SPI frame reset (a row of ``signoff/pending``, not a fault of the command).
  The specification times ``spi_cs_n`` against ``spi_sck`` with 46.667 ns of input delay, so the
  spi_sck-launched copy of that path can meet no bound of one clk period; the constraints declare
  that copy false and bound the on-chip path at 8.333 ns from a launch on ``clk``.
* Before the first SPI frame after a reset, ``spi_cs_n`` must be high at two rising ``clk``
  edges with ``rst_n`` high. A frame that begins sooner, one begun before the reset ends among
  them, may be released as late as its first ``spi_sck`` edge (interface chapter, Resets).
* The stores that a core running alone loses at a pointer error are already in the shadow
  state, so a group that ``u_cpu0`` joins resumes after them, and software learns of the loss
  only from the stop.
* The bench's ``queue_alone`` checks that a store already on the bus when the pointer error is
  found goes out once, but not in which cycle the core stops against it, and it holds that store
  only at its first data byte.
* The Caches section of the specification does not say that ``u_cpu2`` alone in dual mode
  treats its lines as in independent mode (a valid line hits whatever its trusted bit), which
  the RTL does.
* A dual member whose queue head fails its parity while the other member has no valid head
  (after a pointer error, for example) stops the group as uncorrectable, a case that the
  documents do not list.
* If a rollback's restarted program takes another path and later loads the kept address as a
  new load, it gets the kept data. The store-protocol model always repeats the load after a
  rollback, so it does not check that the wait ends at the restart; that rests on the RTL's
  clear at the restart.
* Timing margins are thin: setup +0.038 ns at the slow corner (the memory bus read data) and hold
  +0.038 ns at the fast corner.
* ID reads 0x4B4D0201 as on releases 2.1, 3.0 and 3.1, so software cannot tell these dies
  apart, and no revision step has been chosen for metal-only changes of this chip; the patch
  stage's defaults still expect revision 9, the compact die's first step.
* On the routed chip the router cannot reach 74 of the 2,654 spare pins (``make
  spare-access``). Registers in the SRAM pairs' channels and the slots are held to no distance
  from a cluster.
* The flow's own summary of a routed stage counts the nets that break an antenna rule but does
  not stop on them; the sign-off's antenna check is the one that fails.
* ``u_clkrst`` has one cluster, 22 spare cells beside 18 logic cells.
* Still open from release 2.1: ``scripts/revision_move.py`` edits the netlist only, the spare list
  takes "used" from a binding file, and the bench tells a clear that wins over a set in the same
  cycle only at one offset.

Release 3.1
-----------

Release 3.1 is release 3.0's function with three defects of its RTL mended (DR-39 to DR-41),
laid out again at the specification's 50% utilization in release 2.1's 2,390 µm die (DR-42),
commit 4b6e0a0. Its figures come from one ``make signoff`` and one ``make handoff`` on a clean
checkout of that commit with an empty build folder (run "release-3.1", run record "Repaired
chip").

Changes at the pins, each with a test of the bench that failed on release 3.0's RTL:

* A group's uncached read of another address waits until the verdict on the first load, or the
  restart after a checkpoint, so a rollback no longer reads a device twice and the re-executed
  load gets the first read's data (interface chapter, Redundancy modes).
* A store-queue pointer parity error of a core in a group is reported as a disagreement of that
  core: IRQ bit 0, its DISAGREE counter and an event of the fault-rate monitor.
* An SPI frame begun while ``rst_n`` is low is ignored whole; the frame logic leaves reset only
  once ``spi_cs_n`` has been seen high after the reset (interface chapter, Resets).

Pins, package, pad order and board are release 2.1's: the die is 2,390 µm square again
(5,712,100 µm², the specification's goal), with release 2.1's 96 µm bond pitch and pad
centres, so a board of release 3.0 (2,190 µm, 85 µm pitch) does not take it. The floorplan is
release 2.1's outline and macro places, with the core sized from the synthesized cells and the
macros alone at 0.500 (0.504 with the 42 spare clusters). ID reads 0x4B4D0201, as on releases
2.1 and 3.0.

The sign-off command gave SIGNOFF OPEN with 27 checks passing, the record, the die goal and
DRC and LVS among them, and only the three rows of ``signoff/pending`` open; its lock check had
no locked limits beside that checkout and passed in a checkout of the same commit beside them:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
path from ``spi_cs_n`` into its   no bound of one clk     miss of the design, ``signoff/pending``
synchronizer, spi_sck launch      period can hold it
================================= ======================= ==========================================

Figures of the release run beside release 3.0's:

================================= ======================= ==========================================
Figure                            Release 3.0             Release 3.1
================================= ======================= ==========================================
die, core                         4.796 mm², 2.240 mm²    5.712 mm², 2.880 mm²
utilization at the floorplan      0.649                   0.500 (0.504 with the spares)
wire, vias                        4.884 m, 477,343        5.844 m, 504,845
setup, func, slow / typ / fast    +0.022 / +0.478 /       +0.009 / +0.489 / +0.590 ns
                                  +0.597 ns
hold, every mode and corner       +0.009 ns               +0.026 ns
clock-pin slew at typical         85.7 ps                 97.4 ps
power on the workload             83.1 mW                 82.4 mW
static IR drop                    0.39%                   0.26%
================================= ======================= ==========================================

The hand-off views were built in the same checkout (``make handoff HANDOFF_RUN=release-3.1``,
15 views in 16 s, manifest naming commit 4b6e0a0), with the pad list, a spare list that marks
all 924 spares free, and ``metal_revision.csv`` giving revision 1; the checkout was unchanged
afterwards.

Known weaknesses:

* The sign-off's ``constrained`` check stays open on the path from ``spi_cs_n`` into the
  synchronizer of the SPI frame reset (a row of ``signoff/pending``, not a fault of the command).
  The specification times ``spi_cs_n`` against ``spi_sck`` with 46.667 ns of input delay, so the
  spi_sck-launched copy of that path can meet no bound of one clk period; the constraints declare
  that copy false and bound the on-chip path at 8.333 ns from a launch on ``clk``.
* Before the first SPI frame after a reset, ``spi_cs_n`` must be high at two rising ``clk``
  edges with ``rst_n`` high. A frame that begins sooner, one begun before the reset ends among
  them, may be released as late as its first ``spi_sck`` edge (interface chapter, Resets).
* A store-queue pointer parity error in a core that runs alone (in independent mode, and
  ``u_cpu2`` in dual mode) is neither reported nor recovered. In a simulation of the RTL
  ``u_cpu2`` then never finished its program and a later change to triple waited forever. The
  specification gives no rule for it.
* A dual member whose queue head fails its parity while the other member has no valid head
  (after a pointer error, for example) stops the group as uncorrectable, a case that the
  documents do not list.
* If a rollback's restarted program takes another path and later loads the kept address as a
  new load, it gets the kept data. This was so before the mend too. The store-protocol model
  always repeats the load after a rollback, so it does not check that the wait ends at the
  restart; that rests on the RTL's clear at the restart.
* Timing margins are thin: setup +0.009 ns at the slow corner (the memory bus read data) and hold
  +0.026 ns at the fast corner.
* ID reads 0x4B4D0201 as on releases 2.1 and 3.0, so software cannot tell the three dies apart,
  and no revision step has been chosen for metal-only changes of this chip; the patch stage's
  defaults still expect revision 9, the compact die's first step.
* On the routed chip the router cannot reach 77 of the 2,654 spare pins (``make
  spare-access``). Registers in the SRAM pairs' channels and the slots are held to no distance
  from a cluster; the farthest stands 406.3 µm from one.
* ``u_clkrst`` has one cluster, 22 spare cells beside 18 logic cells.
* Still open from release 2.1: ``scripts/revision_move.py`` edits the netlist only, the spare list
  takes "used" from a binding file, and the bench tells a clear that wins over a set in the same
  cycle only at one offset.

Release 3.0
-----------

Release 3.0 is release 2.1's chip in a compact die, commit fbd42dc. Its figures come from one
``make signoff`` and one ``make handoff`` on a clean checkout of that commit with an empty build
folder (run "release-3.0", run record "Compact die").

The function, pins, package and board are those of release 2.1, and software and production
test programs of release 2.1 run on it unchanged. Engineering change 2 is now part of the
sources as ordinary RTL, testbench, model and test-case changes, and the testbench is release
2.1's, held fixed. ID reads 0x4B4D0201, with revision bit 0 drawn on its tie-high cell.

The die is 2,190 µm square (4,796,100 µm², 16% less than release 2.1's 2,390 µm), from 65%
utilization of the synthesized cells, the spare clusters and the macros. The ring keeps 18 pads
a side in release 2.1's order with the same corner cells; the bond pitch falls from 96 to 85 µm,
and every pad centre moves (chapter "Pad list"). The north core keeps its place along the north
edge, the south cores turn their tag SRAM pairs onto the west and east edges and put their data
pairs along the south edge, and the shared units take the channel between them, the gap and a
notch in the north core. The turned tags have TopMetal1 straps of their own over both bands of
their Metal4 supply pins, with a via stack on all 200 pins of each. The spare clusters, 42 of
them, stand at the centres of their units' register groups, at least four in each shared guide
and one for the clock and reset logic.

The sign-off command gave SIGNOFF OPEN with 29 checks passing and only the two 'tool:'
rows open:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

Figures of the release run beside release 2.1's (run "release-2.1b", the changed chip):

================================= ======================= ==========================================
Figure                            Release 2.1             Release 3.0
================================= ======================= ==========================================
die, core                         5.712 mm², 2.880 mm²    4.796 mm², 2.240 mm²
utilization at the floorplan      0.50                    0.649 (layout 0.757 as routed)
wire, vias                        5.601 m, 483,608        4.884 m, 477,343
setup, func, slow / typ / fast    +0.142 / +0.505 /       +0.022 / +0.478 / +0.597 ns
                                  +0.632 ns
hold, every mode and corner       +0.041 ns               +0.009 ns
clock-pin slew at typical         105.8 ps                85.7 ps
power on the workload             82.6 mW                 83.1 mW
static IR drop                    0.21%                   0.39%
================================= ======================= ==========================================

The hand-off views were built in the same checkout (``make handoff HANDOFF_RUN=release-3.0``, 15 views in 13 s, manifest naming commit fbd42dc), with the pad list, a spare list
that marks all 924 spares free, and ``metal_revision.csv`` giving revision 1.

Known weaknesses:

* ID reads 0x4B4D0201 on release 3.0 as on release 2.1, so software cannot tell the two dies
  apart. Later metal-only changes step the revision with bit 3 set on the compact die (first
  0x4B4D0209) and count on from 2 on release 2.1's base.
* Timing margins are thin: setup +0.022 ns at the slow corner and hold +0.009 ns, against
  +0.142 and +0.041 ns at release 2.1. Global routing ended with 289 gcell edges short of tracks,
  most of them in the notch and the north core, which the detailed router closed with no marker.
* On the routed chip the router cannot reach 88 of the 2,654 spare pins (``make
  spare-access``), nearly all of them outputs that other wires now cover, six of them in
  ``u_spi``. The trial binding of change 2 binds by cell type and does not read that list.
* Registers in the SRAM pairs' channels are held to no distance from a cluster; the farthest
  stand 332, 353 and 395 µm from one (capture registers of the caches).
* ``u_clkrst`` has one cluster, 22 spare cells beside 13 logic cells, and may bind to the memory
  port's clusters beside it.
* The layout's own utilization is 0.757 as routed against 0.65 at the floorplan (scan
  flops, clock tree and repair cells).
* The front-end fill unit was widened to one 84% GatPoly bar while the fill step still left most
  row segments of the south cores empty; with that mended GatPoly is 16.8% and Activ 36.7%, and
  whether the old unit would now suffice was not judged again.
* The floorplan check does not look for guides that overlap; the sign-off's placement check
  found the one overlap of run compact-7.
* The goal on the die area was committed after the first two layout runs of the new outline
  (compact-1 and compact-2) and five seconds after compact-3 started, not before the first. None
  of the three reached a signed-off chip, and the goal was never changed.
* Still open from release 2.1: ``scripts/revision_move.py`` edits the netlist only, the spare list
  takes "used" from a binding file, and the bench tells a clear that wins over a set in the same
  cycle only at one offset.


Release 2.1
-----------

Release 2.1 is release 2.0 with engineering change 2, made in the metal layers alone. It is
commit 1543087. Its figures come from one ``make signoff`` and one ``make handoff`` on a
clean checkout of that commit (run "release-2.1b", run record "Engineering change 2"), which built
release 2.0's chip to its GDS, then the change on it, and signed off both. A first release run
of commit e2cb16d (run "release-2.1") built the same two chips byte for byte and passed the
same checks, but failed the changed chip's ``record`` check, since ``runs/signoff.csv`` held no
row for it; commit 1543087 adds that row and documents, and nothing else.

The change adds IRQ bit 4, watchdog expired. A rise of ``wdog`` sets it in the next cycle, a
write of 1 clears it, a rise in the cycle of the clear sets it again, and ``rst_n`` resets it.
``fault_irq`` is high while any of bits 4 to 0 is set. ID reads 0x4B4D0201: the metal revision
is 1. Every other register behaves as in release 2.0 (interface chapter, section Registers;
integration notes, section "ID, the watchdog interrupt and the disagreement counters").

The change was made on release 2.0's routed chip. The RTL, bench, model and test-case changes
are patches in ``eco/eco2/``, applied to a copy of the sources. The register-cone compare of the
patched synthesis against release 2.0's found two changed register inputs and two new
registers; their new logic, ten cells, is mapped onto the cell types of the spare clusters and
bound to ten spares of ``u_spi``, two of them spare flip-flops rewired at D and Q
(``eco/eco2/binding.csv``). The nets of revision bit 0's tie pair are swapped. A stage of its
own rewires only the binding's pins, routes the 25 changed nets in a session in which every
other net is held as special wiring, and splices their wires into the patched DEF, so that no
cell is added, removed, resized or moved and every other net keeps its wires. Metal fill is
redone only within 5 µm of the changed metal.

The sign-off command ran on both chips side by side in the release run (48 min 22 s, peak
memory in use 38.6 GB of 47; 97 min 24 s and 39.0 GB in the first run, on an earlier machine).
Release 2.0's chip gave SIGNOFF OPEN with 29 checks passing, and the changed chip SIGNOFF OPEN
with 30, frozen, goals and record among them. Open on both:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

Figures of the release run, changed chip against release 2.0's chip in the same run:

================================= ======================= ==========================================
Figure                            Release 2.0             Release 2.1
================================= ======================= ==========================================
cells added, removed, resized,    --                      0, 0, 0, 0 (goals 0 each)
moved
nets rerouted                     --                      24 (goal at most 75)
setup, func, slow / typ / fast    +0.142 / +0.505 /       +0.142 / +0.505 / +0.632 ns
                                  +0.632 ns
hold, every mode and corner       +0.042 ns               +0.041 ns
clock-pin slew at typical         105.8 ps                105.8 ps
static IR drop                    0.21%                   0.21%
power on the workload             82.8 mW                 82.6 mW
wire, vias                        5.600 m, 483,438        5.601 m, 483,608
mutants, drawn and control        27 of 30, 19 of 20      27 of 30, 19 of 20
================================= ======================= ==========================================

The hand-off views of the changed chip were built in the same checkout (``make handoff
HANDOFF_LAYOUT_DIR=build/eco/eco2/layout``, 14 views in 12 s, manifest naming commit
1543087), with ``spare_cells.csv`` marking 10 spares used by change 2 and 980 free, and ``metal_revision.csv`` giving revision 1.

Known weaknesses, to be settled at the next base:

* The spare clusters are spread evenly over each fence or guide rather than by the unit's
  logic, so core registers stand up to 376 µm from a cluster while some clusters sit in empty
  corners of their fence.
* ``u_clkrst`` carries 88 spare cells beside 13 logic cells.
* The cluster mix comes from the synthesized cell counts, with four tie-low cells in each.
* Spare cells whose pins lie under release 2.0's wires cannot be reached by the router: one
  AND2 of ``u_spi`` (``u_spi.spare_02.and2``) had no access point, and the binding avoids it.
  How many other spares are shut in this way is not known.
* The floorplan check accepts a spare whose output alone was moved onto an unloaded net, and
  a spare flip-flop whose Q gained loads while D stayed on Q, as unused.
* ``scripts/revision_move.py`` edits the netlist only.
* The spare list marks a spare as used from the binding file, not from what the layout
  connects; the floorplan check on the routed chip is what holds the layout to the binding.
* Of the seven attempts of the bench's run that places a clear around a ``wdog`` rise, only
  the one at offset 0 tells apart a clear that wins over a set in the same cycle (run record
  "Engineering change 2", mutants); that mutant hangs on one attempt.
* The three scripts of the metal-only stage that read the binding (patch, final settings and
  report) each parsed it in their own code. Mended after the release (commit 32ff22c) with
  one shared reader; the stage run again on release 2.0's final database gave the same DEF,
  netlist and path reports byte for byte (run "binding-reader", run record "Engineering
  change 2").

Release 2.0
-----------

Release 2.0 is a new base, laid out again on release 1.1's outline, floorplan, pins and
guides, so that the next change can be made in the metal layers alone. It is commit e1098e1,
tagged ``v2.0``. Its figures come from one ``make signoff`` and one ``make handoff`` on a clean
checkout of that commit (run "release-2.0", run record "Release 2.0 layout and sign-off"), whose
layout is byte for byte that of the working tree's run "spares-routed".

Changes since release 1.2:

* The DISAGREE clear of release 1.2 is part of the sources: the RTL, the testbench run
  ``+test=disagree_clear`` and the reference model's counters. It behaves as in release
  1.2. The patches of ``eco/eco1/`` and the configuration ``kunming-eco1`` leave the main
  branch, and releases 1.1 and 1.2 are rebuilt by ``make signoff`` in a clean checkout of
  commit 0fed90b (tag ``v1.2``).
* ID reads 0x4B4D0200. Bits 3 to 0 are the metal revision, 0 at this release, held by four
  pairs of tie cells in ``u_spi`` that a metal-only change rewires to step it.
* Spare cells stand in clusters of 22 (two scan flip-flops with reset, four tie-low cells,
  13 logic gates of the units' most used types, two buffers and an antenna diode), placed and
  fixed before global placement inside the fence or guide of their unit: eight in each core,
  five in the voter's guide, which serves ``u_mode`` as well, and four in each of the other
  shared units' guides, 45 clusters and 990 cells in all. The spare flip-flops are on the scan
  chains and on leaves of the ``clk`` tree. Spare cells are reported apart from the logic
  cells.
* The layout places each synchronizer's first stage beside its second, and cuts a leaf of the
  clock tree that spans more than 300 µm in two, after a first run gave the input
  synchronizers' leaf 172 ps of clock-pin slew at the typical corner (run record "Release 2.0
  layout and sign-off").
* The memory port's assertion that the release and drive registers of ``mem_ad`` agree is
  held only once ``rst_n`` is known, because both sides are unknown before the first reset.
* ``make signoff`` runs the DISAGREE run to saturation (``+disagree_count=65535``), which
  release 1.2 ran once by hand.
* The patch stage and the register-cone compare stay as make targets for a later
  functional change, named by ``ECO_NAME``, and ``make signoff`` and ``make ci`` no longer
  call them.

The sign-off command gave SIGNOFF OPEN with 29 checks passing in the release run, DRC and LVS
included. Open items:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

Figures of the release run, against release 1.2:

================================= ======================= ==========================================
Figure                            Release 1.2             Release 2.0
================================= ======================= ==========================================
logic cells                       34,652                  34,756
spare cells                       none                    990 in 45 clusters
setup, func, slow                 +0.256 ns               +0.142 ns
hold, every mode and corner       +0.067 ns               +0.042 ns
clock-pin slew at typical         99.5 ps                 105.8 ps
static IR drop                    0.22%                   0.21%
power on the workload             81.4 mW                 82.8 mW
================================= ======================= ==========================================

Hand-off views of release 2.0 add the list of spare cells (``spare_cells.csv``) and the tie
cells of the metal revision (``metal_revision.csv``). The release run's ``make handoff`` built
14 views in 30 s, with 990 spare cells and 8 revision cells listed, on a manifest that names
commit e1098e1 without a change.

Release 1.2
-----------

Release 1.2 is release 1.1 with engineering change 1, commit 0fed90b, tagged ``v1.2``.
Its figures come from one ``make signoff`` and one ``make handoff`` on a clean checkout of that
commit (run record "Release 1.2 sign-off").

The change lets software clear a core's DISAGREE counter by writing DISAGREEn with any data. A
disagreement of that core counted at the edge of the clear is kept, so the counter then reads 1.
Reads, reset values, the ID register and every other register are as in release 1.1, so
software cannot tell the two releases apart by ID.

The change was made on release 1.1's routed chip. The RTL, bench and model changes are patches
in ``eco/eco1/``, applied to a copy of the sources. The patched sources were synthesized with
the release's script, the 51 register inputs whose function changed (the three counters and
their low-byte flags) were found by comparing the two netlists, and their cones were copied into
the routed database by the patch stage (``make eco1``): 223 cells added, 126 removed, none moved
or resized, and the nets with changed pins routed again. Release 1.1's sources, constraints and
layout scripts are unchanged, and ``make signoff`` rebuilds its routed database byte for byte.

The sign-off command gave SIGNOFF OPEN for both chips. Release 1.1 (``kunming``) had 29 checks
passing (its release run's 28 and the new check of its bus plan), and the patched chip (``kunming-eco1``) 29, frozen among them. Open items:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
nets rerouted by the patch stage  908, target 400         missed, patched chip only, four attempts
================================= ======================= ==========================================

The target of rerouted nets was set at 400 before the patch stage ran and raised to 490 in the
configuration afterwards, from a recount of the patch's own nets (405, and 490 with a margin).
The target stays 400 and the recount stands beside it; the sign-off lines of the run record
show the configuration's 490.

The router rips up and reroutes about 560 wired nets beside the patch's own to make way for
them (run record "Engineering change 1"). Timing, clock slew, DRC and LVS of the patched chip
pass, and its timing is that of release 1.1 within a few picoseconds.

Other changes since release 1.1:

* The bus plan is written into the build folder, and the sign-off compares it with the committed
  chapter, so a release run leaves the checkout as it was. The patched chip has its own bus plan
  chapter.
* The bus plan's wire lengths no longer depend on Python's hash seed: it sums them exactly, over
  the nets in sorted order. A first release run failed on a figure that rounded either way
  (run record "Release 1.2 sign-off").
* The floorplan check follows delay cells between the flops of a scan chain, so that it also
  reads a routed DEF.
* ``make handoff`` builds the views of the patched chip.

Release 1.1
-----------

Release 1.1 is commit a5ec8f3, tagged ``v1.1``. Its figures come from one ``make signoff`` and
one ``make handoff`` on a clean checkout of that commit (run record "Release 1.1 sign-off").

The chip is routed and streamed to GDS with seal ring and fill. The sign-off command gave
SIGNOFF OPEN with 28 checks passing and none failing. Two items stay open, each a fault of the
command with the project's own check standing in:

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

The two targets that release 1.0 missed now pass: setup at the slow corner (-0.171 to
+0.256 ns) and clock-pin slew at the typical corner (177 to 97.8 ps).

Changes since release 1.0:

* Every timing step of the layout flow reads the wires as sign-off does. Routed stages are
  extracted with OpenROAD and the kit's rules and cut resistances, and each corner takes the
  sign-off's factor on capacitance (1.12 slow, 0.88 fast); the estimates before routing are
  scaled alike. The ECO stage works in rounds on that extraction, with margins set from the
  flow's measured difference from sign-off (2 ps), and repairs the scan_en tree's slew too.
* The fault monitor and the SPI registers have guides in the gap beside the voter, and the clock
  and reset logic one at the top of the memory port's guide; the gap between the fences grew
  from 120 to 160 µm. The floorplan check holds every unit to its fence or guide.
* Clock-tree leaves join the guide of their registers, the clock report lists every leaf, and
  routed stages are held to 149.7 ps of clock-pin slew at the typical corner.
* The hand-off SPEF files are the sign-off's own extraction.
* The RTL is unchanged.

Hand-off views of release 1.1, with a manifest: the GDS with seal ring and fill (171.1 MB), the
LEF abstract (0.36 MB), Liberty models at three corners (0.13 MB each), the netlist without and
with supply connections (10.6 and 14.4 MB), SPEF at three corners (75.2 MB each, against 127 MB
from the router's extraction in release 1.0) and the SDC of both modes.

Release 1.0
-----------

Release 1.0 is commit 9eace99, tagged ``v1.0``. Its figures come from one ``make signoff`` and
one ``make handoff`` on a clean checkout of that commit (run record "Release 1.0 sign-off").

The chip is routed and streamed to GDS with seal ring and fill. It is not signed off: the
sign-off command gave SIGNOFF FAIL with 25 checks passing, and four items fail. The record check
failed as well, because ``runs/signoff.csv`` still held the first sign-off run's figures.

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
setup, func, slow corner          -0.171 ns, 1 endpoint   missed after three attempts, fault monitor
clock-pin slew at typical         177 ps on 18 pins       missed after three attempts, fault monitor
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

Everything else passes: the testbench on the RTL and on the netlists, coverage, mutants,
equivalence, crossings, hold in both modes at every corner, the memory bus windows at the pins,
port skew, electrical limits apart from the pads above, placement, routing apart from the pads
above, antennas, the power grid, static IR drop (0.28%), DRC (0 markers) and LVS.

Changes since the first sign-off run
------------------------------------

* The memory bus releases ``mem_ad`` from its own registers, one set per pad, on the 16 mA
  bidirectional pad, and its read data are sampled on a delayed clock, so that every output and
  input lands in its window at the pins.
* The clock tree's buffers and gates are placed among their loads (clock-pin slew at typical
  from 414 ps to 177 ps at worst).
* Hold is repaired in the scan shift mode beside the functional one, and a post-route ECO stage
  repairs slew, load and timing on extracted wires.
* Fill cells are placed region by region, and the GDS fill meets every density rule of the kit.
* Scan chains start with their falling-edge flop and shift a bit a cycle.
* The testbench's reset run checks what the specification gives while ``scan_en`` is high, and
  new cases catch two more mutants and the model checker's case 5.
* The bus plan, the pad list, the routed separation check, the hand-off views and the picture by
  unit are built by make.

Hand-off views
--------------

``make handoff`` writes, with a manifest: the GDS with seal ring and fill (168.6 MB), the LEF
abstract (0.41 MB), Liberty models at the slow, typical and fast corners (0.13 MB each), the
netlist without and with supply connections (10.6 and 14.4 MB), SPEF at three corners (127 MB
each) and the SDC of both modes. The chapter "Hand-off views" says how each is made and what it
leaves out.
