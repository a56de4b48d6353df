Engineering change 2
====================

Engineering change 2 adds IRQ bit 4, watchdog expired, and steps the metal revision to 1, so that
ID reads 0x4B4D0201 (interface chapter, sections Registers and the paragraphs on ``fault_irq``
and ``wdog``). It is made on release 2.0's routed chip in the metal layers alone: ten spare cells
of ``u_spi``'s clusters take the new logic, the nets of revision bit 0's tie pair are swapped, and
no cell is added, removed, resized or moved. Release 2.0's sources and layout scripts are
unchanged, and ``make signoff`` still builds its chip first.

Sources
-------

``eco/eco2/`` holds five patches, which make applies to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in ``build/eco/eco2/src``. The RTL patch gives ``spi_regs`` a
register of ``wdog``'s last value (``wdog_seen``) and a fifth IRQ bit with its set on the rise of
``wdog``, its clear by a write of 1, its read at 0x03 and its term in ``fault_irq``, and puts
``bit_net[0]`` of ``metal_revision`` on the tie-high cell and ``open_net[0]`` on the tie-low cell.
The model patch adds a model of the five IRQ bits with cases in its self-test, and the test-case
patch changes two comment lines of the gpio case. The bench and design patches are described in
the testbench chapter, section Engineering change 2.

The bench patch was written from the interface and testbench chapters. Its runs on the patched
RTL in the simulator, one line at a time (``+seed 1``):

======================================== ======= ========= ===================================
Line                                     Result  Cycles    On release 2.0's RTL
======================================== ======= ========= ===================================
``+test=gpio,wdog_irq +case=gpio``       pass    53,812    fail (IRQ bit 4 not set)
the other eleven lines                   pass    5,654 to  fail, each at least on the ID read
                                                 1,095,364
``+test=wdog_irq`` alone                 pass              fail, 17 errors (parts alone: 7, 4,
                                                           2 and 7)
======================================== ======= ========= ===================================

The sign-off command's mutant check draws its own mutants over all modules. Fourteen more were
made by hand in the patched lines and run with all twelve lines and with ``wdog_irq`` alone:

=============================================================== =================================
Mutant of the patched RTL                                       Result
=============================================================== =================================
bit 4 set on the level of ``wdog``, not its rise                caught (7 errors alone)
clear of bit 4 taken from ``write_data[3]``                     caught (7)
``fault_irq`` ignores bit 4                                     caught (11)
the read of IRQ drops bit 4                                     caught (16)
``wdog_seen`` not reset                                         survives, equivalent
a clear wins over a set in the same cycle                       caught (2, part 3 at offset 0)
revision bit 0 left on its tie-low cell                         caught by all twelve lines
bit 4 set on the fall of ``wdog``                               caught (15)
bit 4 never cleared by a write                                  caught (9)
bits 3 and 4 of the set swapped                                 caught (15)
``wdog_seen`` reset to 1                                        survives, equivalent
bit 4 set one cycle late                                        caught (5)
IRQ cleared by a write to any address                           caught (6)
WDOG not reset (a line outside the patch)                       caught (8)
=============================================================== =================================

The two survivors concern the reset value of ``wdog_seen``. Part 4 of the test was extended to
assert ``rst_n`` while ``wdog`` is high, the only state in which that value could matter, and
both still pass. They are equivalent at the pins: ``wdog`` is a register of the fault monitor
that resets to 0 with the same reset, and WDOG resets to 0, so ``wdog_seen`` follows ``wdog``
from the first edge after reset, long before an SPI write can arm the watchdog. The first
mutant round also showed two faults in part 3's own error handling (a latency that could not be
measured, an edge printed wrongly), which were mended before the runs above.

Change of logic
---------------

The patched copy was synthesized with the release's script and settings, and
``scripts/eco_cones.py --new-registers`` compared it with release 2.0's netlist by function
(``make eco-cone``): of 25,458 register and macro input pins, two differ, the D inputs of
``u_spi.fault_irq`` and ``u_spi.snapshot[4]``, and two registers are new, ``u_spi.irq[4]`` and
``u_spi.wdog_seen``. The synthesized cones of these four hold 106 cells, most of them the
unchanged read multiplexer and IRQ logic. The change adds only what differs, mapped by hand
onto the clusters' cell types in ``eco/eco2/spare_logic.txt``: two flip-flops, two inverters,
two AND2, a NAND2, a NOR2 and two A21O. Existing nets are tapped where the routed netlist holds
them:

=================================== ================================ ==========================
Signal                              Net of release 2.0               Loads before, after
=================================== ================================ ==========================
``wdog``, buffered towards its pad  ``net2056``                      2, 4
IRQ write decode                    ``u_spi._0275_``                 4, 5
``write_data[4]``                   ``u_spi.u_frame.write_data[4]``  4, 5
address 0x03 of the read            ``u_spi._0274_``                 5, 6
read strobe                         ``net7440``                      2, 3
``fault_irq``'s D of release 2.0    ``u_spi._1206_``                 1, 1
``snapshot[4]``'s D of release 2.0  ``u_spi._0796_``                 1, 1
=================================== ================================ ==========================

``scripts/spare_binding.py`` binds each gate and flip-flop to the unused spare of its type in
``u_spi``'s clusters that lies nearest to the nets it joins, and writes the committed binding
``eco/eco2/binding.csv``: ten spares in three of the four clusters, and 25 nets whose
connections change: 8 new nets, the 7 tapped nets above, the outputs of the 2 spare flip-flops,
6 tie nets of the clusters and the two nets of revision bit 0. ``make eco-binding`` runs the
generator again and fails when its output differs from the committed file. The equivalence of
the result with the patched synthesis is proved by the sign-off command's ``equiv`` check.

Two of the first bindings were changed before the stage ran clean, each by the choice of a spare
or a net, as the plan allows:

* The first routing session stopped with ``DRT-0073``: the output pin of
  ``u_spi.spare_02.and2`` has no access point, shut in by release 2.0's wires over it. The logic
  file names it as a spare to avoid, and its AND2 went to ``u_spi.spare_00.and2``.
* The first routed chip's timing report counted one fanout fault: the read strobe had been tapped
  at ``u_spi._0726_``, which already drove 8 loads, the kit's limit. Every buffered copy of the
  strobe had 8 loads. The strobe is now tapped at ``net7440``, the output of the first inverter
  of its buffer chain, which drives two.

Metal-only stage
----------------

``make eco-patch ECO_NAME=eco2`` runs three sessions of the router on release 2.0's final
database, at four threads:

1. ``flow/metal_patch.tcl`` lifts dont_touch on the 14 cells and 25 nets that the binding
   changes, moves each listed pin onto its new net (creating the 8 new nets), removes the wires
   of the changed nets, sets dont_touch again on the 980 spares that stay unused (gates and
   ties; the spare flip-flops carry none, as in release 2.0) and on the revision pairs, and
   fails unless every cell keeps its master, place, orientation and status. Bit 0 is stepped by
   swapping the pair's nets, so both tie cells keep a connected output (DR-27).
2. ``flow/metal_route.tcl`` reads that DEF in a session of its own, turns the wires of every
   other net, the clock nets among them, into special wiring with the same shapes (48,872 nets,
   1,107,674 shapes), and routes only the 25 changed nets, of which 24 have two pins or more.
   The router left 0 markers and the antenna check 0 faults, so the cluster's diode was not
   needed.
3. ``scripts/splice_def.py`` takes the changed nets' entries from the routing session into the
   patched DEF. It fails unless their connections equal the patch's, and unless every other net's
   entry is byte for byte that of release 2.0's DEF. ``flow/metal_final.tcl`` then writes the
   database for the reports from the spliced DEF, with the release's dont_touch marks.

The netlist is the one written in step 1, in release 2.0's order: against release 2.0's final
netlist it differs in the 8 new wires and in the pins that the binding lists. The stage took 29
to 31 s in the working-tree runs, against about 16 minutes for release 2.0's layout from the
floorplan to its final reports.

Paths through the rewired pins, from the flow's timing on the sign-off's extraction
(``metal_paths_<corner>.rpt``): worst setup +2.981 ns at the slow corner (into
``fault_irq``), worst hold +0.324 ns at the fast corner (into ``irq[4]``'s spare flip-flop).

Metal fill
----------

The changed chip's GDS is merged from its DEF as release 2.0's is, and ``scripts/gds_fill.py
--start`` takes release 2.0's filled GDS as its start. Every fill cell of the start is copied,
so the front-end fill, the Metal1 fill (no Metal1 wire changed) and the TopMetal fill stay as
they were. On Metal2 to Metal5 the drawn metal of the two chips is compared, tiles that come
closer than 0.42 µm to the new chip's metal are removed, and the layer's own passes fill again
only within 5 µm of the changed metal. The script stops on a start that has no fill cells, on
a start of another die size and on a chip with a moved cell (each seen failing). On the working
tree's chip it removed 27, 16, 122 and 61 tiles and added 49, 34, 169 and 85 on Metal2 to
Metal5, and every density limit passed. An XOR of the result's fill against release 2.0's lies
within 5.5 µm of the changed metal on every layer. The fill took 45 s and the density report
125 s, against about 9 minutes for a fill of the whole chip.

Project checks
--------------

On the working tree's changed chip (``make eco-checks ECO_NAME=eco2``): the scan flush through
all eight chains passed (835/834 flops in the core chains, 1,289/1,288 in the other two, the
two used spare flip-flops among them), the four-state reset check passed in each ``mode_sel``,
the floorplan check with the binding gave 0 misses, the separation checks passed on the placed
and routed cells, ``make top-layer`` found 0 signal wires or vias above Metal5 beside the 43
port pins, ``make port-nets`` 0 faults in 43 nets, ``scripts/metal_revision.py --expect 1``
passed with both cells of pair 0 on a net, and ``make revision-gatesim`` read 0x4B4D0201 over
SPI from the changed chip's netlist as the stage wrote it. The floorplan check with
``--binding`` was seen failing on a copy of the DEF with one more spare of ``u_spi`` used
outside the binding and on one with a bound pin on another net than the binding's; the
revision check was seen failing on a DEF whose tie-low cell of pair 0 drives no net and on
release 2.0's chip with ``--expect 1``. The bus plan of the changed chip passed its rules (28
stages, 0 misses); its stage slacks differ from release 2.0's by at most 1 ps, so it is a
chapter of its own (``doc/bus_plan_eco2.rst``). ``make eco-repeat`` ran the stage again in a
folder of its own and wrote the same DEF and netlist byte for byte, both runs in 29 s at four
threads.

A sign-off run of the working tree's chip without the checks that need its bench or GDS
(``eco2-trial``: equiv, rtl, frozen, structure, crossings, placement, grid, routing, antenna,
slack, electrical, clocks, constrained, exceptions) passed every check it ran but the two
'tool:' rows; the frozen check counted 0 cells added, removed, resized and moved, 24 nets
rerouted and no change to base layers, clock tree, ports, pins, pin order, outline or the
TopMetal layers. The equivalence check matched the two spare flip-flops to ``irq[4]`` and
``wdog_seen`` of the patched synthesis by function.

Release run
-----------

Run "release-2.1" was one ``make signoff`` on a clean clone of commit e2cb16d with an empty build
folder, from 05:01 to 07:24 (142 min 35 s). Release 2.0's chip came out byte for byte as in its
own release run (final DEF sha256 b4cb9505…, netlist 513e9112…), and the changed chip byte for
byte as in the working tree (DEF cfec7383…, netlist f113f620…). The stage took 24 s, its repeat
20 s, with equal DEF and netlist. The fill removed and added the tiles given above, every
density limit passed, and every project check of the change passed as listed above. The two
sign-off runs went side by side for 97 min 24 s, with at most 39.0 GB of the 47 GB in use
(sampled every 20 s); the DRC decks took 5,821 s and 5,614 s.

.. code-block:: text

   SIGNOFF OPEN kunming (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults
   PASS  frozen       8 of 8 items passed, 459 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kunming-eco2: run once with --record, and commit it
   SIGNOFF FAIL kunming-eco2 (not signed off): 29 passed; failed: record; open: routing, electrical; not applicable: levels, faults

The changed chip's figures against release 2.0's chip, both from this run: setup +0.142 /
+0.505 / +0.632 ns at the slow, typical and fast corners (release 2.0 the same), hold +0.041 ns
(+0.042), clock-pin slew 105.8 ps (the same), IR drop 0.21%, power 82.6 mW (82.8), wire 5.601 m
(5.600) and 483,608 vias (483,438); 0 cells added, removed, resized or moved and 24 nets
rerouted, all 25 changed nets but ``open_net[0]``, which has one pin and no wire. DRC and LVS
passed, and gatesim ran the patched bench on the changed chip's netlist, 24 of 24.

What failed: the ``record`` check, because ``runs/signoff.csv`` held no row for the changed
chip's configuration. The row came out with engineering change 1's configuration and was never
recorded for ``kunming-eco2``. It was recorded after the run by ``signoff run
signoff/kunming-eco2.toml --record`` with the checks that give the recorded figures (run
"eco2-record", on the working tree's chip, equal to the release run's), and committed in
commit 3af6b28. The release run was then repeated with it (below).

``make handoff`` of the changed chip in the same checkout built 14 views in 32 s on a manifest
naming commit e2cb16d; ``spare_cells.csv`` marks 10 spares ``used by change 2`` and 980
``free``, and ``metal_revision.csv`` gives revision 1. The checkout was unchanged afterwards.

Second release run
------------------

Run "release-2.1b" was one ``make signoff THREADS=8`` on a clean clone of commit 1543087, which
holds the changed chip's row, with an empty build folder, on a new machine of the same kind (15
cores, 47 GB), from 14:10 to 15:20 (69 min 40 s, exit 0). Both chips came out byte for byte as
in run "release-2.1": release 2.0's DEF b4cb9505… and netlist 513e9112…, the changed chip's DEF
cfec7383… and netlist f113f620…. The stage took 12 s, its repeat 13 s, with equal DEF and
netlist; the stage printed 14 cells rewired, 25 nets changed, 980 spares left unused, 48,872
nets held as special wiring and 0 router markers, antenna nets and changed nets without wires.
The fill removed and added the same tiles on Metal2 to Metal5 (27/49, 16/34, 122/169, 61/85),
and every density limit passed. Every project check of the changed chip passed: scan flush
through all eight chains, the four-state check (10 of 10 in each of the four modes), the
floorplan check with the binding (32 pins of 14 cells, 10 of them spares, 0 misses),
separation, top layer (43 port pins, 0 wires or vias of signal nets above Metal5), port nets (0
faults), the metal revision (revision 1, netlist agrees), ``revision-gatesim`` (ID reads
4b4d0201) and the bus plan (28 stages, 0 misses). The two sign-off runs went side by side for 2,902 s, with at most
38,573 MB in use (sampled every 20 s); the DRC decks took 2,879 s and 2,612 s.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 237 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN kunming (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults
   SIGNOFF OPEN kunming-eco2 (not signed off): 30 passed; open: routing, electrical; not applicable: levels, faults
   signoff: both runs in 2902 s, peak memory in use 38573 MB

Every figure of the sign-off command equals that of run "release-2.1" to the digits given above:
setup +0.142 / +0.505 / +0.632 ns, hold +0.041 ns (release 2.0's chip +0.042), clock-pin slew
105.8 ps, IR drop 0.21%, power 82.6 mW (82.8), wire 5.601 m (5.600), 483,608 vias (483,438),
mutants 27 of 30 and 19 of 20, gatesim 24 of 24, DRC and LVS clean, 0 cells added, removed,
resized or moved and 24 nets rerouted. The open items on both chips are the two 'tool:' rows,
which the run tried again with the command as installed (version 1.6d): ``top_layer`` still
counts the 43 bond-pad port pins on TopMetal2, and ``capacitance`` still holds 24 inout pad pins
at 10.36 to 10.39 pF against the 10 pF of their tables.

``make handoff HANDOFF_LAYOUT_DIR=build/eco/eco2/layout HANDOFF_DIR=build/handoff-eco2
HANDOFF_BINDING=eco/eco2/binding.csv HANDOFF_RUN=release-2.1b`` in the same checkout built 14
views in 12 s on a manifest naming commit 1543087; ``spare_cells.csv`` marks 10 spares ``used
by change 2`` and 980 ``free``, and ``metal_revision.csv`` gives revision 1, with bit 0 on its
tie-high cell. ``git status`` showed the checkout unchanged afterwards.

After the release
-----------------

The patch, final and report scripts of the stage each read the binding file in their own
code. Commit 32ff22c gives them one reader, which also stops the final and report scripts on a
row that is not six fields (it stopped on a five-field row). Run "binding-reader" ran ``make
eco-patch eco-repeat ECO_NAME=eco2`` with that flow in the build of run "release-2.1b": the
stage (15 s) and its repeat (14 s) gave a final DEF and netlist equal to the release's byte for
byte (DEF cfec7383…), with equal path reports at both corners and an equal summary. Commit
1543087 stays the release.

Not done: a trial of the cluster's diode on a net that breaks the antenna rule (no net of the
change did).
