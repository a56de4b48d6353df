Hand-off views
==============

The views of ``kunming`` that chip integration, package and board work need are written
from the routed database of one layout run into ``build/handoff/``. None of them is
committed. A manifest names each file with its corner or mode, its size and checksum, the
commit it was built from and the run whose database it was written from. The views below are
those of the current layout, on the 50% floorplan. Its pad list is one of them, and must equal
the chapter "Pad list".

Views
-----

============================ ================================= ==================================
File                         View                              Corner or mode
============================ ================================= ==================================
``kunming.gds``              layout with seal ring and fill    all
``kunming.lef``              abstract of the die               all
``kunming.v``                netlist                           all
``kunming_supplies.v``       netlist with supply connections   all
``kunming_slow.lib``         timing model                      slow_1p08V_125C, func
``kunming_typ.lib``          timing model                      typ_1p20V_25C, func
``kunming_fast.lib``         timing model                      fast_1p32V_m40C, func
``kunming_slow.spef``        parasitics                        slow_1p08V_125C
``kunming_typ.spef``         parasitics                        typ_1p20V_25C
``kunming_fast.spef``        parasitics                        fast_1p32V_m40C
``kunming_func.sdc``         constraints                       func
``kunming_shift.sdc``        constraints                       shift
``spare_cells.csv``          spare cells and their places      all
``metal_revision.csv``       tie cells of the metal revision   all
``pad_list.rst``             pad list                          all
``manifest.csv``             list of the views                 --
============================ ================================= ==================================

Building
--------

``make handoff`` builds every view and the manifest. The layout folder is given by
``HANDOFF_LAYOUT_DIR``, by default ``build/layout``. The output folder is given by
``HANDOFF_DIR`` (default ``build/handoff``). ``HANDOFF_RUN`` names the run in the manifest,
for example the title of its run record. ``HANDOFF_BINDING`` names the binding of a
metal-only change made on the chip, whose spares the spare list then marks as used. The
current layout carries no such change, so its views are built without it.

In the flow's own folder the routed database and the GDS are brought up to date first.
Any other folder, such as a kept copy of a run, is read as it stands and is never written.
A view is rebuilt when the content of the routed database or of the GDS changes, or when
a script that writes it changes. In the release 1.1 run every view was built in 33 s, and the
views took 422 MB; in the release 1.2 run, of the patched chip, 28 s and 425 MB.

Releases 2.0 and 2.1 are rebuilt by ``make signoff`` in a clean checkout of commit 1543087,
which builds release 2.0's chip in ``build/layout`` and engineering change 2 on it in
``build/eco/eco2/layout``. In that checkout ``make handoff`` writes the views of release 2.0's
chip, and the views of release 2.1 are built by::

   make handoff HANDOFF_LAYOUT_DIR=build/eco/eco2/layout HANDOFF_DIR=build/handoff-eco2 \
     HANDOFF_BINDING=eco/eco2/binding.csv HANDOFF_RUN=<run>

The command reads the patch folder of that commit, which is no longer on the main branch.
The views of those releases hold no pad list. Their pad centres are those of the chapter
"Pad list" at that commit.

Release 3.0, the compact die, is rebuilt the same way from commit fbd42dc, where
``make handoff`` writes its views and its pad list.

The manifest (``manifest.csv``) has one row a view with the columns file, view, corner or
mode, bytes, sha256, commit and run. The commit is that of the work tree, with ``-dirty``
appended when the tree holds changes or files that are not committed. The run gives the
layout folder, the date of its routed database and the start of that database's sha256.

Layout
------

``kunming.gds`` is a copy of the GDS that the layout flow streams from the routed DEF,
with the kit's cell layouts, the seal ring and the metal fill merged in. The kit's DRC deck,
density rules included, found no marker in the GDS of the release 1.1 run, nor in the patched
chip's GDS of the release 1.2 run. The kit's pad, corner,
filler and SRAM cells are not checked inside, and the 1,095 markers where a bond pad meets its
I/O cell (rules ``Pad.fR``) lie within them and are not counted.

``kunming.lef`` is an abstract of the whole die (2,390 µm square as up to release 2.1, and 2,190 µm
at release 3.0, 2,390 µm again at release 3.1) written from the routed database. Its 43 signal pins are 70 µm
squares on TopMetal2 at the bond pads. The four supply pins hold the bond pads of their
supply pads and, for VDD and VSS, the rings and stripes of the core grid on TopMetal1 and TopMetal2. Every layer from
Metal1 to TopMetal2 is blocked where the chip has metal. The pins carry the metal antenna
area of the bond pad only. Gate and diffusion antenna areas are left out, because the pad
cells give none.

Netlists
--------

``kunming.v`` and ``kunming_supplies.v`` are written from the routed database, the second
with the supply nets connected to every cell. Both hold every instance of the layout,
including the 72 bond pads, the I/O fillers and corner cells and the core fill cells
(about 99,000 in release 1.1). The supplies are written as constants in the netlist without
supply connections. The scan chains are part of both netlists. The order of each chain's
flops is in ``scan_chains.txt`` of the layout folder.

Timing models
-------------

Each timing model is written in a session of its own, with only that corner's libraries
loaded (standard cells, I/O cells and both SRAMs at the corner). With several corners
loaded, a model takes the clock-to-output delay of another corner, and the fast model
then hides hold misses at the board. Each session reads the functional constraints
(``constraints/func.sdc``) with propagated clocks and the corner's SPEF below, and writes
the chip as one cell.

============ ====================== ===================== ============================
Corner       Standard cells         I/O cells             SRAMs
============ ====================== ===================== ============================
slow         1.08 V, 125 °C         1.08 V, 3.0 V, 125 °C 1.08 V, 125 °C
typical      1.20 V, 25 °C          1.2 V, 3.3 V, 25 °C   1.20 V, 25 °C
fast         1.32 V, -40 °C         1.32 V, 3.6 V, -40 °C 1.32 V, -55 °C
============ ====================== ===================== ============================

The arcs are tables of the transition and load at each pin. The model buffer and the
10 pF load of the constraints do not enter them. At the slow corner, a model written from
the constraints without the model buffer was the same file. What a model leaves out:

* Path exceptions with ``-to`` or ``-through``. The memory bus outputs therefore appear as
  plain arcs from the rising ``clk`` edge, and the same-edge check against the falling
  ``mem_clk`` must be made from the ``clk`` to ``mem_clk`` arc by the reader. The bound of
  one ``clk`` period on the asynchronous outputs is left out as well.
* The scan shift mode. ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs.
* Power. The models hold no leakage or switching power, and their voltage map gives the
  I/O supply the core voltage of the corner.
* The board load. The output pins carry the pad cells' own capacitance limit (2.6 pF at
  the slow corner), which lies below the 10 pF board load, while their tables reach 30 pF.

Parasitics
----------

The SPEF files come from the extraction that the sign-off command makes: OpenROAD's
extraction of the routed DEF with the kit's one set of extraction rules and the technology
LEF's resistance of each cut (22 Ω for Cont, 20 Ω for Via1 to Via4, 4 Ω for TopVia1 and
2.2 Ω for TopVia2). The rules hold a single model, of nominal interconnect, so
``kunming_typ.spef`` is that extraction as it stands. The slow and fast files are copies of
it whose capacitance unit is scaled by 1.12 and 0.88, resistance unchanged, which is how the
sign-off command forms its corners: its help on timing gives them as "slow with max RC, fast
with min RC" and, for IHP, "its flow's (both about 11% from nominal)", and its SPEF of the
slow and fast corners differ from its typical one in ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF`` alone.

The layout flow makes that extraction of its final stage, and ``make handoff`` copies its three
files. The same extraction times the routed stages of the layout flow. On the routed database of
release 1.0 it was the sign-off's own file, with the same capacitance and resistance on all
50,194 nets (run record "Timing on the sign-off's parasitics"). The router's own extraction,
which wrote these files up to release 1.0, gave each net about a fifth of that resistance.

Constraints
-----------

``kunming_func.sdc`` and ``kunming_shift.sdc`` are copies of the committed constraints of
the two timing modes. They choose the input edge of the bidirectional pins by the corner
that the session names (``SIGNOFF_ROLE``, or ``CORNER`` as the layout flow sets it) and take
the slow corner's edge when neither is set.

Spare cells and metal revision
------------------------------

``spare_cells.csv`` lists every spare cell of the routed DEF (``final.def`` of the layout
folder), one row a cell, by unit, cluster and place in the row. The current layout has 924
spare cells in 42 clusters, as had release 3.0, and release 2.0 990 in 45.
``metal_revision.csv`` lists the eight tie cells of the metal revision, two for each bit of the
revision in ID (SPI address 0x00). The cell that carries the bit's net sets the bit: the
tie-low cell reads 0 and the tie-high cell 1. At release 2.0 every bit is on its tie-low cell,
so the chip reads revision 0. Release 2.1 uses 10 of the spares, which its list marks
``used by change 2``, and carries bit 0 on its tie-high cell, so it reads revision 1; the
tie-low cell of that pair drives ``open_net[0]``. The current layout, like release 3.0, is
drawn with bit 0 on its tie-high cell and reads revision 1 as well. Its list marks every spare
free, because no change has been made on it. The trial binding of change 2's logic onto its
``u_spi`` spares (``make spare-trial``) leaves the layout unchanged and is not read by the list.

================== ======================================================================
Column             Content
================== ======================================================================
instance           instance name, as in the netlist
cell               library cell
unit               unit whose fence or guide holds the cluster (``spare_cells.csv``)
cluster            cluster, ``<unit>.spare_<NN>`` (``spare_cells.csv``)
bit                revision bit, 0 to 3 (``metal_revision.csv``)
output net         net on the cell's output (``metal_revision.csv``)
carries the bit    ``yes`` on the cell that drives ``bit_net[<bit>]`` (``metal_revision.csv``)
x (µm), y (µm)     lower left corner of the cell, the DEF origin
orientation        DEF orientation (N, FS and so on)
state              ``free``, or ``used by change 2`` for a spare that the binding of a
                   metal-only change uses (``spare_cells.csv``)
================== ======================================================================

Both files are written by ``scripts/spare_list.py``, which fails and writes neither when
the DEF cannot be read, holds no spare cell, or has a bit whose net is not on exactly one
cell of its pair.

Pad list
--------

``make pad-list`` writes the chapter "Pad list" from the floorplan DEF of the layout folder
(``1_floorplan.def``) and the pad cells' LEF. It first checks the ring against the pin
table of the interface chapter: every signal pin must have exactly one pad of the same
direction, on the same side where the table gives a side, and no pad may carry a signal
that the table lacks. It also checks 18 pads a side, the south order of the previous part,
8 core and 6 I/O supply pairs and the one spare. On any difference it writes nothing and
fails. ``make pad-list-check`` writes the list into the output folder and fails if it
differs from the committed chapter. ``make handoff`` writes the same list as the view
``pad_list.rst``, from the floorplan DEF of ``HANDOFF_LAYOUT_DIR``, and fails in the same
way.
