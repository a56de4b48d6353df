Shared units in guides
======================

In release 1.0 only the voter with ``u_mode`` and the memory port had guides. The placer spread
the fault monitor, the SPI registers and the clock and reset logic over the full width of the
gap rows between the south and north fences and into the channel, and the two misses of that
release were both in the monitor: setup -0.171 ns at the slow corner on
``u_monitor.events[6]`` to ``u_monitor.last_events[14]``, and 177 ps of clock-pin slew at the
typical corner under one of its leaves. The floorplan check, extended to hold every unit to its
fence or guide, fails on the release 1.0 placement:

::

  unit u_monitor  1431 cells, no region, span 1125 x 559 um
  unit u_spi      1502 cells, no region, span 1062 x 556 um
  unit u_clkrst     12 cells, no region, span 551 x 507 um
  MISS u_monitor has no fence or guide; its 1431 cells span 1125 x 559 um
  MISS u_spi has no fence or guide; its 1502 cells span 1062 x 556 um
  MISS u_clkrst has no fence or guide; its 12 cells span 551 x 507 um
  check_floorplan: FAIL (3 misses)

Fix
---

The monitor and the SPI registers get guides in the gap on either side of the voter, sized at a
density of 0.60 from the area of their cells and of the gates that drive only them, and the
clock and reset logic one at the top of the memory port's guide. The gap grows from 120 to
160 µm, so that the two guides are about 1.5 and 2 times as wide as tall. Every buffer of the
clock tree whose registers all belong to one unit joins that unit's group, so its leaf stays in
the guide among them. The specification's floorplan chapter (Guides of the shared units) derives
the sizes and places. The clock report lists every leaf with its unit, its group, its sinks,
its reach to the farthest sink, their span and the largest slew.

The new placement passes the check:

::

  unit u_voter    4453 cells in u_voter   1.000 inside, span 691 x 408 um in a 700 x 412 um outline
  unit u_monitor  1446 cells in u_monitor 1.000 inside, span 238 x 159 um in a 241 x 163 um outline
  unit u_spi      1551 cells in u_spi     1.000 inside, span 297 x 159 um in a 302 x 163 um outline
  unit u_clkrst     12 cells in u_clkrst  1.000 inside, span 30 x 11 um in a 39 x 15 um outline
  check_floorplan: PASS (0 misses)

Runs
----

Four flow runs from the floorplan decided the rest; each took 8 to 10 minutes to the routed
chip.

1. The ECO stage stopped in legalization (DPL-0038, 43 sites short). The clock and reset guide,
   four rows at a density of 0.60, held 24 cells in its 588 µm² after routing: its own 12 and
   the leaves of their tree, the forwarded clock's delay cells and the first buffers of the
   reset tree. It is now eight rows tall at a density of 0.25. The same round's slew repair had
   added 1,126 buffers, most of them against crosstalk, which no limit asks for; the ECO now
   leaves those cures out.
2. The ECO ran three rounds and each made setup worse (+0.28, -0.20, -0.70, -1.10 ns): slew
   repair strung eight more buffers on the forwarded clock's 860 µm wire to its pad, 1.3 ns
   later, and the read window from ``mem_ad`` missed by 1.10 ns while the output chains were
   lengthened to follow. The forwarded clock's nets are now kept from the ECO's repair.
3. The ECO closed in two rounds (+0.25 ns setup, +0.02 ns hold in its own figures). A sign-off
   run of slack, clocks and electrical on it passed slack and clock slew, but failed slew on 9
   pins of the scan_en tree (2.53 ns at ``u_cpu0.u_dcache.u_capture.q[43]``'s SCE, limit
   2.507): the constraints hold scan_en constant in both modes, which left the tree out of the
   repair. The ECO now frees scan_en while it counts and repairs slew and load.
4. Kept. The ECO started with 4,086 violations (most of them the freed scan_en tree against
   the repair's 1 ns slew limit) and ended with 3 after three rounds.

Results
-------

Before is the release 1.0 sign-off run, after the sign-off command's slack, clocks, electrical
and placement checks on run 4's layout (``--only``, so not a release verdict):

========================================== ===================== =====================
Figure                                     release 1.0           run 4
========================================== ===================== =====================
setup, func, slow                          -0.171 ns             +0.256 ns
setup, typical / fast                      +0.384 / +0.551 ns    +0.474 / +0.596 ns
hold, every mode and corner                +0.055 ns             +0.067 ns
``u_monitor.last_events[14]``, slow        -0.171 ns             +3.776 ns
worst monitor endpoint, slow               -0.171 ns             +2.747 ns
clock-pin slew at typical, largest         177 ps on 18 pins     97.8 ps
slew, capacitance in the core              pass                  pass
========================================== ===================== =====================

The monitor's 35 leaves and the SPI registers' 52 all stand in their unit's guide, none more than
45.5 µm from its farthest register; the largest slew under them is 120.7 ps at the slow corner,
78.1 ps at the typical and 52.2 ps at the fast. The clock and reset logic has one leaf of its
own (the forwarded clock's register behind its delay cells). Its other five registers hang on
three leaves that also clock registers of other units; two of them stand in the clock and reset
guide and one in the memory port's, up to 179 µm from their farthest register, with at most
56.8 ps of slew at the typical corner.

The monitor's counter path at global route, on the estimates with the slow corner's factor, has
+3.05 ns of setup slack (``u_monitor.events[6]`` to ``u_monitor.events[31]``), so its carry was
not restructured and the RTL is unchanged.
