Repaired chip
=============

Release 3.1 mends three defects of release 3.0's RTL and lays the chip out again at 50%
utilization on release 2.1's outline, floorplan and guides, in place of the compact die's 65%.
The three defects were seen at the pins of release 3.0's RTL:

* an uncached read that a rollback made the group repeat was read from the device a second
  time, because the group's read of a younger load of another address replaced the kept read
  before the verdict on the first (DR-39);
* a store-queue pointer parity error started its recovery without setting IRQ bit 0, counting
  in DISAGREEn or counting as an event (DR-40);
* an SPI frame begun while ``rst_n`` was low was performed after the release, from whatever
  bits followed it (DR-41).

Each has a test in the bench, added before the mends and run on release 3.0's RTL, where each
failed (sign-off command, ``--only lock,design,bench``, on the bench with the three tests and
the RTL of commit 484e249)::

    FAIL  bench        13 of 16 items passed, 183 s
      fail run/test=inject,queue_pointer,case=inject: BENCH FAIL queue_pointer dual, u_cpu1 bit 0:
        IRQ 00000000 and fault_irq 0, expected bit 0 set
      fail run/test=replay,replay_pair,case=replay: BENCH FAIL replay_pair dual: word 90000010
        read 2 times on the bus, expected once
      fail run/test=spi,spi_reset: BENCH FAIL spi_reset, spi_cs_n low 10 ns before the release:
        WDOG reads 00123456, expected 0

On the mended RTL the same command passed 16 of 16 runs, with the throughput figures unchanged
(2,907, 1,938 and 969 retired per 1,000 cycles, fills of 63 cycles), and the coverage and
mutant checks passed with the same four survivors as release 2.1 (27 of 30 drawn, 19 of 20 in
control logic). The store-protocol model now has loads of one address or of two, and with the
new replay rule turned off it gives the second device read (chapter Model checking).

Mends
-----

The memory port holds a group read of another uncached address while the load of the kept
read, or of its replay, awaits its verdict: ``pending`` in ``mem_port_replay`` is set when that
read starts on the bus or is replayed, and cleared by the acceptance (``voted_uncached``) or by
the restart after a checkpoint (``reject_clear``). It is cleared at the restart and not at the
flush, because the memory port's copies of a flushed core's requests can still be taken in the
cycle after the flush. Mode control reports a pointer error on ``disagree_event`` as a
disagreement of the failing core alone. The SPI frame logic leaves reset only once ``spi_cs_n``
has been seen high after the reset, through a two-stage synchronizer on ``clk`` and the flag
``frame_allowed``, which the core reset clears.

The synchronizer made a new crossing, from ``spi_cs_n`` into ``clk``. Its first constraint, a
bound of 55 ns from the spi_sck edge (the 46.667 ns of input delay and one clk period), broke the
limits' longest ``set_max_delay`` of 8.333 ns (the sign-off's ``sdc`` check of run repair-6).
The constraints now give ``spi_cs_n`` a second input delay of 0 on ``clk``, bound the path into
the synchronizer at 8.333 ns from that launch, and declare its spi_sck-launched copy false. The
sign-off's ``constrained`` check asks for a bound on that copy too, which no bound of one clk
period can meet while the specification's 46.667 ns of input delay stands on the pin, so it
stays open as a row of ``signoff/pending``. A design that sets a flag in the spi_sck domain
would need a register with both an asynchronous set and reset, and the kit's only one
(``sg13g2_sdfbbp_1``) is marked dont_use in its Liberty; synthesis does not infer one either.

Floorplan
---------

The core is again sized from 50% utilization. Run repair-6 counted the synthesized cells, the
spare clusters and the macros (1,451,697 µm², so 1,704.78 µm, die 2,400 µm). From repair-7 on it
counts the synthesized cells and the macros alone (section Sign-off), and the die is release
2.1's 2,390 µm. The macro pairs,
fences and guides are release 2.1's. The spare clusters keep their placement at the k-means
centres of their units' register groups, and the floorplan check holds the setting and the
floorplan to 0.50 again, and the placed utilization to the placement density. Seen failing on a
copy of the settings with ``core_utilization 0.65``::

    MISS core_utilization is 0.65, the floorplan target is 0.50

The first runs on the new outline found two faults of the flow:

* repair-1 stopped in the scan swap stage (``spares: no free place``): the clock and reset
  guide, sized for release 2.0's four clusters, was 62.7 µm wide, less than one 78.6 µm cluster.
  It is now at least one cluster wide, as the compact die's was.
* The floorplan check failed on 14 registers of ``u_mem`` up to 219.2 µm from its clusters. They
  stand in the gap between the two south tag pairs, 139.4 µm wide, where the 40 µm keep-out
  leaves no room for a cluster. The check now treats such slots, gaps between two macros that
  are not a pair and narrower than a cluster and its keep-outs, as it treats the pairs'
  channels: their registers are listed with their distance. Seen failing on a DEF with
  ``u_mem.u_bus.ad_release[1]`` moved out of the slot (246.0 µm from a cluster).

Clock drivers
-------------

repair-2 stopped at global routing with setup at -0.510 ns. The failing paths ran from the I-cache
capture registers of ``u_cpu0`` through ``u_mode`` to every core's ``e_valid``, launched 1.83 ns
late::

    clkbuf_0_u_cpu0__00205_/Y       (sg13g2_inv_1)   2.012
    clkbuf_2_0_0_u_cpu0__00205_/Y   (sg13g2_inv_1)   3.341   cap 0.307 pF, slew 1.919 ns
    ...
    u_cpu0.u_icache.u_capture.q[0]$_DFF_P_/CLK       4.182   (other leaves about 2.5)

The capture registers of the tag and data macros stand 550 µm apart, and the clock cells'
placement by their loads had left an ``inv_1`` of that gate's subtree in the middle, driving
the whole span. The router's ``repair_clock_nets`` (repair-3) judged the wire too short to
buffer (longest unbuffered wire 1,392 µm) and changed nothing. The clock tree stage now raises
a clock cell of drive 1 or 2 whose loads span more than 300 µm to drive 4 (four cells in
repair-4, eight in repair-6), and global routing passed at -0.034 ns (repair-4) and +0.085 ns
(repair-6).

Runs
----

=================== ======================================= ======================================================
Run                 Change                                  Result
=================== ======================================= ======================================================
repair-1            release 2.1's floorplan at 50%, release stopped in the scan swap stage: no place for the
                    3.0's RTL                               clock and reset logic's cluster
repair-2            clock and reset guide one cluster wide  placed, floorplan check 1 miss (slot registers); global
                                                            route -0.510 ns, overflow none, stopped at the gate
repair-3            ``repair_clock_nets`` after the clock   global route -0.562 ns, stopped
                    cells' placement
repair-4            drive 4 for clock cells over 300 µm     routed: setup +0.210 ns, registers +0.426 ns, hold
                                                            +0.070 ns fast, 0 markers; sign-off of the layout
                                                            checks (DRC, LVS, IR drop, grid, slack): OPEN, the two
                                                            'tool:' rows only
repair-5            the mended RTL                          global route -40.559 ns, stopped: the path from
                                                            ``spi_cs_n`` into its synchronizer, 46.667 ns of input
                                                            delay against one clk period
repair-6            the synchronizer's input bounded at     routed: setup +0.175 ns, registers +0.326 ns, hold
                    55 ns                                   +0.061 ns fast, 0 markers; see Sign-off
repair-7            the core sized from cells and macros    die 2,390 µm, global route +0.002 ns; routed: setup
                    alone, the synchronizer's spi_sck       -0.029 ns (``mem_ad[3]`` into ``sampled_data[3]``),
                    copy false                              registers +0.194 ns, hold +0.052 ns fast
repair-8            hold buffers taken off failing setup    routed: setup +0.023 ns, registers +0.184 ns, hold
                    paths in the ECO stage                  +0.048 ns fast, 0 markers; bus plan 28 stages, 0 misses;
                                                            floorplan check of the routed chip 1 miss (a register
                                                            200.8 µm from its clusters)
repair-9            registers that placement left within    routed: setup +0.01 ns, hold +0.03 ns fast, 0 markers;
                    reach of their clusters put back when   floorplan check of the routed chip 0 misses (farthest
                    a repair moves them beyond it           register outside channels and slots 194.7 µm); see
                                                            Recording run
=================== ======================================= ======================================================

Sign-off
--------

Run repair-6 ran every project check of ``make signoff`` (scan flush 8 of 8, four-state check 10
of 10 in four modes, floorplan check on the placed and the routed chip with 0 misses, separation
69.6 µm, revision runs 0x4B4D0201, 0x4B4D0203 and 0x4B4D0209, saturation, spare access 78 of
2,654 pins unreachable, trial binding 10 of 10, bus plan 28 stages with 0 misses) and then the
sign-off command with ``--record`` (about 50 min at eight threads)::

    FAIL  sdc          22 of 23 items passed
      fail limits/func: set_max_delay: 55 (at most 8.333)
    FAIL  goals        4 of 5 items passed
      fail die_area_um2: 5.76e+06 (at most 5.7121e+06)
    SIGNOFF FAIL kunming (not signed off): 26 passed; failed: sdc, goals; open: routing,
      electrical; not applicable: frozen, levels, faults, record

Every other check passed: bench 16 of 16, coverage 95.9% of lines and 94.2% of branches,
mutants 27 of 30 and 19 of 20, gatesim 24 of 24, equivalence, crossings (10 of 10, with the
``spi_cs_n`` synchronizer verified and the two 'other' crossings listed), slack (setup +0.175
ns, hold +0.061 ns), clocks (clock-pin slew 86.8 ps), IR drop 0.21%, power 82.7 mW, DRC and
LVS clean. Its die of 2,400 µm counted the spares in the core, and the specification's outline
goal counts cells and macros alone, so the core is now sized without them (repair-7). The
figures it wrote into ``runs/signoff.csv`` were not kept, because the layout changed after it.
The constraints of repair-7 and later were judged by the sign-off command's ``sdc``,
``constrained``, ``exceptions`` and ``slack`` checks on repair-6's layout: all passed but
``constrained``, which now stands in ``signoff/pending``.

Recording run
-------------

Run repair-8 (commit bb4d99a's sources) first had the sign-off command's placement, antenna,
slack, clocks, electrical and routing checks only (run repair-8-timing, about 3 min)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed
    OPEN  electrical   13 of 19 items passed     (the 'tool:' capacitance row, 10.39 pF)
    PASS  clocks       13 of 13 items passed
    OPEN  routing      5 of 6 items passed       (the 'tool:' top_layer row, 43 port pins)
    figures: die_area_um2=5.7121e+06 core_area_um2=2.8798e+06 wire_length_um=5.8372e+06
      setup_slack_ns=0.024237 hold_slack_ns=0.047812

Setup was +0.439 and +0.583 ns at the typical and fast corners, clock-pin slew 90.8 ps at the
typical corner, 513,807 vias and 0 router markers.

The project's checks of ``make signoff`` on repair-8's layout passed but one: the floorplan check
of the routed chip failed on an I-cache capture register of ``u_cpu1``
(``u_icache.u_capture.q[25]``) at 200.8 µm from its nearest cluster, against the
specification's 200 µm. Placement had left it at 145.9 µm; the timing repair after the tree
sized it up and moved it 53 µm. The repairs after the tree and at global route now note every
register's place and distance to its unit's clusters before they run, and afterwards put back
each register that was within reach and no longer is, then legalize (up to three rounds). On
repair-8's databases that put back this register and one of ``u_cpu0`` (200.0 µm), with 6.7 µm of
legalizing at most.

Run repair-9 (commit 09d5a5a's sources, the layout rebuilt from the tree onwards) put back the
same two registers after the tree and none at global route. Every project check of
``make signoff`` passed (floorplan check on the placed and the routed chip 0 misses, farthest
register outside channels and slots 194.7 µm, bus plan 28 stages 0 misses), and the sign-off
command with ``--record`` (about 68 min at eight threads, DRC 38 min of it) gave::

    OPEN  electrical   13 of 19 items passed     (the 'tool:' capacitance row)
    OPEN  constrained  18 of 19 items passed     (the pending spi_cs_n synchronizer row)
    OPEN  routing      5 of 6 items passed       (the 'tool:' top_layer row, 43 port pins)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kunming (not signed off): 27 passed; open: routing, electrical, constrained;
      not applicable: frozen, levels, faults, record

Setup +0.009 ns at the slow corner (+0.489 typical, +0.590 fast), hold +0.026 ns at the fast
corner, clock-pin slew 97.4 ps, IR drop 0.26%, power 82.4 mW, 0 DRC markers, LVS clean, gatesim
24 of 24, bench 16 of 16, mutants 27 of 30 and 19 of 20, wire 5.844 m, 504,845 vias. Its figures
are the committed ``runs/signoff.csv``. Both 'tool:' rows were tried again with the command as
installed (version 1.6d) and fail as before.

Release run
-----------

Run "release-3.1" was one ``make signoff THREADS=8`` on a clean checkout of commit 4b6e0a0 with
an empty build folder (1 h 3 min 27 s, exit 0). Its placed DEF equals repair-8's, and its routed
DEF and GDS equal repair-9's, byte for byte; its bus plan equals the committed chapter. The
project's checks gave: scan flush 8 of 8, four-state check 10 of 10 in each of four modes,
floorplan check 0 misses on the placed and the routed chip, separation 69.6 µm on the placed and
the routed chip, metal revision 1 with ID read as 0x4B4D0201, 0x4B4D0203 and 0x4B4D0209,
saturation passed, spare access 77 of 2,654 pins unreachable, trial binding 10 of 10, bus plan
28 stages with 0 misses. The sign-off command ran for 40 min 1 s with a peak of 20.6 GB of 47
in use::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the checkout, so nothing was compared)
    PASS  rebuilt      1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  routing      5 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       11 of 11 items passed
    OPEN  constrained  18 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN kunming (not signed off): 27 passed; open: routing, electrical, constrained;
      not applicable: lock, frozen, levels, faults

The three open rows are those of ``signoff/pending``: the two 'tool:' rows and the
``spi_cs_n`` synchronizer's path. The lock check found no locked limits beside that checkout;
the same check alone (``--only lock``) on a checkout of commit 4b6e0a0 beside them passed, 2 of
2. Figures: setup +0.009 / +0.489 / +0.590 ns at the slow, typical and fast corners, hold
+0.026 ns (fast corner), clock-pin slew 97.4 ps, IR drop 0.26%, power 82.4 mW, wire 5.844 m,
504,845 vias, 0 DRC markers, coverage 95.9% of lines and 94.2% of branches, mutants 27 of 30 and
19 of 20, 34,582 logic cells.

``make handoff HANDOFF_RUN=release-3.1`` in the same checkout built 15 views in 16 s on a
manifest naming commit 4b6e0a0, the pad list (72 pads, 43 signal pins), ``spare_cells.csv``
with all 924 spares free and ``metal_revision.csv`` giving revision 1, and ``git status`` was
clean afterwards.

After the release the register-reach step's scripts were tidied (the voter-guide rule in one
proc, a count of the registers beyond reach in each round) and the layout was rebuilt from
synthesis at eight threads (run reach-rounds): its placed DEF, routed DEF and GDS equal
release-3.1's byte for byte, so the release's sign-off and record stand for the current sources.
