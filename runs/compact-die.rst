Compact die
===========

Release 3.0 lays release 2.1's chip out again in a 2,190 µm die at 65% utilization, with the
floorplan of the architecture's section on the compact die: the north core as before with a
notch for the voter, the south cores' tag pairs turned onto the west and east edges and their
data pairs along the south edge, the shared units in the channel, the gap and the notch. The
sources are release 2.1's with engineering change 2 merged, and synthesis gives the netlist of
release 2.1's changed chip (equal but for its comment lines). Every run below started from a
clean build folder or from the stage that changed, at four threads a stage. Before them, the
sign-off command's lock, design, bench, coverage and mutant checks passed on the merged sources
(run merged-sources: 16 of 16 bench runs, mutants 27 of 30 and 19 of 20).

Runs
----

=================== ======================================= ======================================================
Run                 Change                                  Result
=================== ======================================= ======================================================
compact-1           the plan's floorplan, memory port       placed +0.72 ns between registers; clock tree -0.38;
                    guide across the channel's foot at      global route stopped in the bus output stage (a
                    0.60                                    delay chain of ``mem_ale`` not found within four
                                                            cells), overflow 16,546 tracks, 278 edges short
compact-2           routability-driven global placement;    global route setup +0.058, hold +0.093, overflow
                    memory port at 0.45 with a strip        15,792 tracks; the router closed with 0 markers, then
                    above the foot; delay chains found      the placement check failed on 109 fill cells under a
                    through up to 12 cells                  blockage below the north data pair (DPL-0033)
compact-3           that blockage removed (the macro halo   global route stopped at its first pass: 136% of the
                    already cuts those rows)                tracks near (1,195, 734), the foot's east edge
                                                            (GRT-0232)
compact-4           memory port in the middle of the foot   global route -0.311 ns at ``u_cpu2``'s I-cache tag
                    with 40 µm lanes and a strip, at 0.50   address pins, so the stage stopped
compact-4-route     route and ECO on compact-4's global     0 router markers; the ECO left -0.35 ns on the same
                    routes, outside the flow                pins
compact-5           SRAM clock buffer on the pin's own      global route -0.625 ns
                    edge of a turned tag
compact-6           compact-5 with clock gate copies        the tree came out unchanged; global route -0.625 ns
                    allowed, outside the flow
compact-7           a clock cell follows its loads' group   routed: setup +0.034 ns slow, hold +0.029 ns fast,
                                                            clock-pin slew 112.1 ps typical, 0 markers; the GDS
                                                            failed GatPoly density (13.2% of 15%)
compact-7 GDS       front-end fill unit with one wide       GatPoly 15.8%, Activ 36.0%, every layer passes
                    GatPoly bar
compact-record      sign-off of compact-7 with ``--record`` placement failed: 10 cells of ``u_clkrst`` and its
                                                            clock and reset buffers stood where its guide
                                                            overlapped the SPI registers' (DPL-0008)
compact-8           the clock and reset guide placed a row  routed: setup +0.021 ns, hold +0.010 ns; sign-off
                    clear of the memory port's strip and    run compact-8-record (``--record``): SIGNOFF FAIL
                    of the SPI and monitor pieces           on DRC alone, NW.b 853 and pSD.b 60 markers
compact-9           each segment of a row filled, the       the same routes and timing as compact-8 (setup
                    blockages left empty                    +0.021 ns, hold +0.010 ns, wire 4.884 m), 0 gaps
                                                            left; GatPoly 16.8%, Activ 36.7%
release-3.0         ``make signoff`` on a clean checkout    see the section Release run
=================== ======================================= ======================================================

Congestion at the foot
----------------------

compact-1 and compact-2 overflowed global routing twice as much as release 2.0 (8,242 tracks,
35 edges short), most of it at the channel's foot (x 1,000 to 1,200 µm, y 600 to 800 µm in die
coordinates) and in the notch. At the foot the overflow was vertical (1,933 of 2,013 units in
that square): each data pair's channel opens at its ends, one end into the 50 µm gap beside the
turned tags and the other into the foot, and its nets climb to their core past the foot's
edges, where 2,718 of the memory port's 3,501 cells stood in compact-3, which stopped there.
compact-4 put the memory port in the middle 126 µm of the foot, left 40 µm lanes on either side
for those nets, and gave it a strip of the channel above the foot (density 0.50 over both); the
first global route then passed.

The I-cache tag address
-----------------------

compact-4 stopped with the I-cache tag address of ``u_cpu2`` 0.311 ns short. The ECO of
compact-4-route, run on its global routes outside the flow, mended the rest but not these pins.
The failing-paths report showed where the time went::

    register                               start_register        slack   skew     logic   wire    length
    u_cpu2.u_icache.u_tag.u_macro/A_ADDR   u_cpu2.u_e_payload.q  -350.0  -1952.6  3839.1  2514.6  3002 um

Release 2.0's routed chip had the same path at +1,045 ps with -68 ps of skew. The launching
registers' gated branch (``u_cpu2.u_e_payload``, 205 registers) reached them 3.29 ns after the
clock pin at the slow corner, and ``u_w_payload`` 3.75 ns, against about 2.3 ns for every other
branch and 1.85 ns for the SRAM's own clock buffer. The clock gate drove a 0.145 pF wire at 0.91
ns of slew, because the root of its subtree stood at (906, 990), in the memory port's guide,
600 µm from its loads: the tree builder had put the buffer down there, ``join_regions`` made it
a member of that guide, and the legalizer kept every later move inside the guide. compact-5
moved the SRAM clock buffer of a turned tag to the pin's own edge (it had stood beyond the
macro's south end), which does not bear on this path, and global routing stayed short
(-0.625 ns). compact-6, outside the flow, allowed the tree builder to copy clock gates, and the
tree came out the same. compact-7 lets a clock cell whose loads all share one group join that
group, leaving any other: the two branches came to 2.23 and 2.43 ns, global routing to -0.098
ns, and the ECO closed the chip in two rounds (3,085 and then 21 violations, none in the third).

Fill
----

The first GDS of compact-7 failed GatPoly's global density: 13.2% against 15%. Release 2.0 had
16.1%, a third of it from the 69,112 ``sg13g2_fill_8`` cells in its half-empty rows (5.2 µm²
of GatPoly each). The compact die had 12,767 of them, fewer than its emptier rows called for,
because the fill step was leaving most row segments of the south cores empty (section Rows left
unfilled), which was not known then. The front-end fill outside the cells now
has one 4.18 µm GatPoly bar over a 3.8 by 4 µm Activ square in each 5 µm unit, 84% GatPoly in
place of 52%. An array of the new unit passed the kit's DRC deck with its filler rules, and a
copy with 0.72 µm between the bars failed GFil.c, so the deck does check them. With the same
16,073 units GatPoly is 15.8% and Activ 36.0%, and with every segment filled (compact-9)
16.8% and 36.7%.

Overlapping guides
------------------

The sign-off run compact-record on compact-7 failed the placement check: ten cells, the reset
synchronizer's first stage, the SPI clock multiplexer, two gates of ``u_clkrst`` and their clock
and load buffers, stood in the clock and reset logic's guide where it overlapped the SPI
registers' piece of the channel::

    [WARNING DPL-0008] Region placement check failed (10).
     clkbuf_0__1522_
     clkbuf_2_0__f__1522_
     ...
     u_clkrst.u_spi_clock_mux.u_cell

The guide was eight rows tall above the memory port's strip (y 650.16 to 680.40 µm in core
coordinates), and the SPI piece, sized from its cells, reached down to 672.84 µm. compact-8
places the clock and reset guide between the strip and the lowest piece with a row clear of
each (three rows, 167 µm wide, y 653.94 to 665.28 µm), and the floorplan stage stops when fewer
than two rows fit. compact-8 routed with setup +0.021 ns at the slow corner, hold +0.010 ns
(slow) and +0.023 ns (fast), clock-pin slew 86.1 ps at the typical corner and 0 router markers;
its global routes stood at +0.144 and +0.100 ns, and the ECO took three rounds (2,644, 12 and
5 violations at their starts).

Rows left unfilled
------------------

compact-8's sign-off failed DRC on 853 NW.b and 60 pSD.b markers, each a gap of one to four
sites between two cells with no fill cell in it. The routed DEF held 2,553 such gaps (release
2.0's none). The fill step kept one row segment for each row height, the last one it read, and
filled only that one. Release 2.0's rows were cut only at their ends, but the turned tag pairs
cut every row of the south cores into segments, so most segments there were never filled, and
where two cells stood one site apart the wells did not merge. Filling every segment put 2,971
fill cells under the blockages beside the turned tag pairs, which the placement check refused,
so the fill now leaves the blockages empty, snapped out to the site grid. compact-9 holds no
unfilled gap, and its routes, ECO and timing equal compact-8's (the fill cells go in before
routing and changed no wire). With every segment filled GatPoly rose to 16.8% and Activ to
36.7%; the wide GatPoly bar of the fill unit, chosen when GatPoly stood at 13.2% with most
segments empty, was kept and not judged again. The other checks of compact-8's sign-off run passed: LVS, IR drop, power, equivalence, slack, clocks,
gatesim (24 of 24), mutants and the die goal.

Checks of the routed chip (compact-8)
-------------------------------------

======================================================= ===================================================
Check                                                   Result
======================================================= ===================================================
floorplan check, placed and routed                      PASS; floorplan utilization 0.649 against 0.65,
                                                        layout 0.730 placed and 0.757 routed
separation, placed and routed                           205.9 µm between the south cores, 60.5 µm from each
                                                        to the north core; PASS for 7,582 registers
registers outside the channels to their unit's nearest  u_cpu0 110.6, u_cpu1 138.0, u_cpu2 124.1, u_voter
cluster (at most 200 µm)                                109.7, u_mem 132.3, u_monitor 62.5, u_spi 61.1,
                                                        u_clkrst 13.4 µm; 242, 240 and 273 registers in the
                                                        cores' channels listed, the farthest 332, 353 and
                                                        395 µm
supply pins of the turned tags with a via stack         200 of 200 on each of the four, grid and routed DEF
scan flush, four-state check                            8 of 8 chains; 10 of 10 in each of the four modes
metal revision (expects 1); revision runs of the        PASS; 0x4B4D0201 unmoved, 0x4B4D0203 bit 1 moved,
netlist                                                 0x4B4D0209 bit 3 moved
top layer, port nets                                    43 port pins and 0 signal wires above Metal5; 43
                                                        port nets, 0 faults
bus plan                                                28 stages, 0 misses
trial binding of change 2 on ``u_spi``'s clusters       10 of 10 gates and flip-flops bound
spare pins that the router cannot reach                 88 of 2,654 (84 without an access point, 4 pins of
                                                        two NOR2 of ``u_mem.spare_02`` left with markers),
                                                        listed in the report of ``make spare-access``
pad list against the committed chapter                  equal
saturation run of the RTL                               pass (on the merged sources)
======================================================= ===================================================

compact-7 gave the same results on these checks but for the figures of the spare pins (64 of
2,654 unreachable) and of the register distances, and the router's pin access analysis, run
outside the flow on the placed databases of compact-1 and compact-7, found no cell pin without
an access point. The failing-once inputs of the new checks were edited copies of release 2.0's
and the compact die's DEFs and settings, described in the commits that brought the checks. The
figures of the sign-off run follow.

Release run
-----------

Run "release-3.0" was one ``make signoff THREADS=8`` on a clean checkout of commit fbd42dc
with an empty build folder (53 min 46 s, exit 0). Its DEF, netlist and GDS equal compact-9's byte
for byte, and its bus plan equals the committed chapter. The sign-off command ran for
34 min 41 s with a peak of 19.0 GB of 47 in use::

    SIGNOFF OPEN kunming (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

The checks of that run, as the command printed them (the two open rows are the 'tool:' rows)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  crossings    8 of 8 items passed, 159 s
    PASS  placement    3 of 3 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  bench        16 of 16 items passed, 455 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  antenna      1 of 1 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 591 s
    OPEN  electrical   13 of 19 items passed, 591 s
    PASS  corners      12 of 12 items passed, 592 s
    PASS  slack        42 of 42 items passed, 592 s
    PASS  constrained  19 of 19 items passed, 784 s
    PASS  clocks       13 of 13 items passed, 784 s
    PASS  sdc          23 of 23 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 784 s
    PASS  grid         11 of 11 items passed, 806 s
    OPEN  routing      5 of 6 items passed, 1167 s
    PASS  power        4 of 4 items passed, 1306 s
    PASS  lvs          23 of 23 items passed, 1327 s
    PASS  macros       11 of 11 items passed, 1355 s
    PASS  ir           2 of 2 items passed, 1529 s
    PASS  gatesim      24 of 24 items passed, 1853 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  drc          3 of 3 items passed, 2059 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Release 2.1's figures are those of the changed chip in run "release-2.1b":

================================= ======================= ==========================================
Figure                            Release 2.1             Release 3.0
================================= ======================= ==========================================
die area, core area               5.712 mm², 2.880 mm²    4.796 mm², 2.240 mm²
utilization at the floorplan      0.50                    0.649 (layout 0.757 as routed)
wire, vias                        5.601 m, 483,608        4.884 m, 477,343
setup, func, slow / typ / fast    +0.142 / +0.505 /       +0.022 / +0.478 / +0.597 ns
                                  +0.632 ns
hold, every mode and corner       +0.041 ns               +0.009 ns
clock-pin slew at typical         105.8 ps                85.7 ps
power on the workload             82.6 mW                 83.1 mW
static IR drop                    0.21%                   0.39%
================================= ======================= ==========================================

``make handoff HANDOFF_RUN=release-3.0`` in the same checkout built 15 views in 13 s on a manifest naming commit fbd42dc, the pad list equal to its chapter, ``spare_cells.csv`` with all 924 spares free and ``metal_revision.csv`` giving revision 1, and ``git status`` was clean afterwards.

After the release
-----------------

The two copies of the k-means in the spare placement and the two copies of the loop that holds
every other net as special wiring (the metal-only routing session and the spare access session)
were each made one proc. Run shared-procs checked that nothing moved: the scan swap stage on the
compact die's floorplan printed every cluster and revision pair at release-3.0's places, the spare
access report equals release-3.0's (88 of 2,654), and change 2's metal-only stage run on release
2.0's routed database with the binding of commit 1543087 gave release-2.1b's changed DEF byte for
byte (48,872 nets and 1,107,674 shapes held, 0 router markers). Commit fbd42dc stays the release.
