Engineering change 1
====================

Engineering change 1 lets software clear the DISAGREE counters by writing them (interface
chapter, sections Registers and Ordering). It was made on release 1.1 as a block owner makes a
change after the layout is frozen: patches to a copy of the sources, a functional patch of the
routed database, a stage of its own and a sign-off configuration of its own (``kunming-eco1``).
Release 1.1's sources, constraints and layout scripts are unchanged, and ``make signoff`` still
rebuilds its routed database first.

Sources
-------

``eco/eco1/`` holds four patches, which make applies to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in ``build/eco1/src``. The RTL patch gives ``u_spi`` an output
``disagree_clear[2:0]``, decoded from the register write strobe and address, and makes the
monitor's counters take it: a clear loads 0, or 1 when the core's disagreement is counted at the
same edge. No register was added. The bench patch adds the run ``+test=disagree_clear`` and
brings the SPI run's read-only checks to the new access; the model patch adds a model of the
three counters to the reference model, with cases in its self-test.

The new run was written from the interface chapter and run once on release 1.1's RTL, with every
part run alone:

===================================== ======================== ===========================
Part                                  patched RTL              release 1.1 RTL
===================================== ======================== ===========================
clear in mid-traffic, each mode       pass                     fail, 7 errors
clear at the edge of a disagreement   pass                     fail, 3 errors
one counter cleared, the others kept  pass                     fail, 6 errors
clear after 255, count to 256         pass                     fail, 3 errors
write in the first cycle after reset  pass                     pass
===================================== ======================== ===========================

The last part passes on release 1.1 as well, since a counter just out of reset reads 0 whether
the write clears it or not. The same-edge part steps the SPI frame in single cycles against a
disagreement whose edge it reads on ``fault_irq``, with the write's latency measured from a clear
of IRQ, and hits the edge at which the counter takes the disagreement. Its first version held the
counter to the IRQ bit's edge and failed on the patched RTL at offset -1, because a counter takes
a disagreement one cycle after the IRQ bit; the interface chapter now says so, and the part
follows it. Saturation is reached only in a longer run (65,535 disagreements, 380.8 s in the
simulator, passed on the patched RTL, not run on release 1.1); the bench run stops at 255.

On the patched copy (sign-off run ``eco1-src``): bench 16 of 16 runs, coverage 95.0% of lines
and 93.5% of branches, none of the patched lines among the uncovered ones, and the mutants check
passing with the same four survivors as release 1.1 (drawn 6, 18 and 22, control 103). The
check's draw put no mutant into the patched lines, so five were made there by hand and run with
the new bench run:

=============================================================== =================================
Mutant of the patched RTL                                       New run
=============================================================== =================================
a clear loads 0 even when the core's disagreement is counted    fail, 1 error
a clear leaves the low byte's all-ones flag                     fail, 2 errors
every write to DISAGREE0..2 clears counter 0 only               fail, 12 errors
a clear loads 1 when any core's disagreement is counted         pass at first, fail, 1 error
the decode takes the address without the write strobe           fail, 23 errors
=============================================================== =================================

The fourth survived the first version of the run, which cleared DISAGREE1 only beside a
disagreement of core 1. The run now also clears DISAGREE0 at that edge and expects it to read 0
while DISAGREE1 reads 1.

Functional patch
----------------

The patched copy was synthesized with the release's script and settings. Synthesis maps the
unchanged units differently once one changes (a structural compare flagged 7,722 register pins),
so ``scripts/eco_cones.py`` compares the two netlists by function: each is cut at registers,
macros, pads and ports, the cuts get the same random words by name, and every register input is
simulated over 20,480 words in five biases. 51 of 25,458 register and macro input pins differ,
all in the fault monitor (``make eco1-cone``, ``build/eco1/cone.rst``):

========= ============= ================= =====================
Unit      Register pins Cells of the cone Dead gates (netlist)
========= ============= ================= =====================
top       0             3                 0
u_monitor 51            194               127
u_spi     0             16                0
total     51            213               127
========= ============= ================= =====================

The pins are the D inputs of ``u_monitor.disagree_count[0..47]`` and
``disagree_low_full[0..2]``. Words that agree are no proof; the equivalence check of the patched
layout against the patched netlist is that, and it passed.

Patch stage
-----------

``flow/patch.tcl`` (``make eco1``) reads release 1.1's final database, disconnects the 51 pins,
copies the cones with new names under their unit, sweeps the gates that then drive nothing, and
places the new cells at the middle of what they connect to, inside their unit's guide, with every
unchanged cell locked. Fill cells are put back with their names where no new cell stands, the
nets whose pins changed are routed again, antennas are checked, and timing is repaired in rounds
on the sign-off's extraction with the layout's margins. Unchanged cells stay locked during the
repair too; in an earlier run without that, the repair moved two buffers and resized one
inverter. The stage took 2 min 48 s at four threads, against about 9 min for release 1.1's layout
from the floorplan to its final reports (release run logs).

=================================== =================== ===================
Figure (flow, sign-off extraction)  release 1.1         engineering change 1
=================================== =================== ===================
setup, slow                         +0.240 ns           +0.240 ns
setup between registers, slow       +0.460 ns           +0.459 ns
setup, fast                         +0.596 ns           +0.596 ns
hold, slow                          +0.158 ns           +0.147 ns
hold, fast                          +0.068 ns           +0.068 ns
clock-pin slew slow / typ / fast    162.2 / 97.7 / 64.1 165.2 / 99.4 / 65.2 ps
router markers, antennas            0, 0                0, 0
=================================== =================== ===================

Cells and nets against the start, from the stage's report and the sign-off's frozen figures:
223 cells added (213 of the cones, 10 repair buffers), 126 removed (125 old counter gates and a
repair buffer of the release on them), none moved or resized; 191 fill cells added and 221
removed where the new cells stand. The sign-off counts 908 nets rerouted.

The frozen check holds ports, pins, pin order, outline, clock tree and placement (with the dead
gates excepted by name) and the layers TopMetal1 and TopMetal2, and all of them passed. The
stage's wiring reaches every layer from Metal1 to Metal5: a trial configuration that froze them
too found 503, 781, 788, 457 and 296 nets changed on Metal1 to Metal5, so only the two top
layers are frozen.

Rerouted nets
-------------

The stage's own target of rerouted nets, set from the patch's count before the stage ran, is
missed. The stage clears the wires of 282 nets, but the router rips up and reroutes about 560
wired nets beside them to make way, most of them top-level and voter nets in the rows between
the SPI unit and the fault monitor, which the three clear signals cross. The target was first
set at 400 from a count that left out the nets of the dead gates; counted with them it is 405,
and 490 with the margin. Four attempts at three causes, each a whole stage run:

============================================== =============== ===============================
Attempt                                        Rerouted nets   Outcome
============================================== =============== ===============================
first run                                      1,313           clean route
global route of the patch accepting congestion about 1,310     no change (neighbours rerouted
                                                               by the detailed router)
every wired net routed first, giving way last  908             clean route, kept
every wired net held as special wiring         n/a             no access to 91 pins of the new
                                                               cells; with the nets over new
                                                               cells set free, the repair
                                                               buffers found none
held as special wiring, nets near the pins of  about 867       clean route, not kept: the
every cell on a changed net left free (2,579)                  freed long top-level nets that
                                                               cross the patch's rows were
                                                               rerouted (514 existing nets in
                                                               all), and the detours raised the
                                                               first repair round's slew and
                                                               load misses from 29 to 49
============================================== =============== ===============================

The counts given as "about" are the stage's own (nets whose wiring or pins differ from the
start, with the new and removed ones), not the sign-off's. The miss stands in
``signoff/pending`` with its figure and cause. Holding the neighbours' wiring outright needs
room at the new cells' pins, found before routing (sites whose lower layers are free, or only
the nets that block a pin set free), which was not done.
