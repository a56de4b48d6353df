First routed chip
=================

The placement with two store-queue entries was taken through the clock tree, global and
detailed routing, and streamed to GDS with the seal ring and fill (``make cts``, ``make
route``, ``make gds``). Slack is from the report stage ``flow/report.tcl``, one corner to a
session, 5% OCV, with placement estimates after the tree, global-route estimates after global
routing and extracted wires after detailed routing.

Timing
------

=========================== ================ ================ ================ ================
Between registers           setup slow (ns)  hold slow (ns)   setup fast (ns)  hold fast (ns)
=========================== ================ ================ ================ ================
clock tree (6_cts)          +0.244           +0.133           +4.639           +0.051
global route (7_groute)     +0.163           +0.055           +4.503           -0.003
routed (9_final)            +0.034           +0.044           +4.803           +0.032
=========================== ================ ================ ================ ================

Paths at the pins are listed apart, as on the placement. They are set by the board model and,
after routing, by the extracted port nets: each port net, from the bond pad to the pad cell,
carries about 1.8 pF, so ``clk``, ``rst_n`` and ``mem_wait`` arrive 1.6 ns later than on
estimated wires.

==================================== ================ ================
Routed, worst slack                  slow (ns)        fast (ns)
==================================== ================ ================
setup from input-only pins           -2.910           +3.820
setup from the inout pins            -22.607          -4.082
setup to the bus outputs             +0.358           +0.603
hold to the bus outputs              -1.385           +0.445
==================================== ================ ================

The input-only misses are ``mem_wait`` into ``u_mem.u_bus.sampled_wait`` (launched by the
forwarded clock, whose own pad now drives its bond pad too) and ``rst_n`` into the reset pins
under the one-period bound. The bus-output hold miss is the ``mem_ad`` output enable, whose
enable and disable arcs through the pad differ by 2.5 ns (see "Clock tree: leaf buffers kept
out of the core fences").

An earlier run of the same stages left the register paths at -0.274 ns after routing, with the
worst slack of the repair session held at ``mem_wait``. Three changes came before the run
above: repair after routing excepts ``mem_wait`` as it excepts the inout pins, cells that touch
a fence join it ahead of a guide, and the repair after routing no longer mends slew and load.
Which of them gained most was not measured.

The repair of slew and load on routed wires stopped the session with an internal error of the
tool. The stage now leaves them to the repair on global routes, and the routed design has one
load over its limit in the core.

Routing
-------

Global routing keeps 0.65 of Metal2, 0.5 of Metal3 and 0.15 above (see "Global route:
capacity reserved on Metal2 and Metal3"). Detailed routing on Metal2 to Metal5 came down from
4,863 markers in its first pass to 2, and antenna repair then took 371 nets with 446 jumpers
and 27 diodes, and 8 more jumpers in a second round. The router's checker on the result:

=================================== =======
Check                               Count
=================================== =======
markers on signal nets              12
markers between supply nets alone   4,274
antenna nets                        0
wiring faults (opens, dead ends)    0
=================================== =======

Every marker lies where the core ring meets the pad cells. The ring's outer edge is at
318.28 µm from the die edge and the pad cells end at 320 µm, because ``ring_margin`` (20 µm) is
less than the ring's own depth of 23 µm (offset 4, two rings of 8, spacing 3). The supply vias
that join the Metal1 rails to the ring therefore sit on the pads' obstructions, and the twelve
signal markers are pad pins next to those vias. This is fixed in the floorplan and grid
stages, not here, and the route check (``make route-check``) fails until then.

GDS
---

``make gds`` streams ``final.def`` with the cells' own layouts, puts the kit's seal ring into
the top cell and fills every layer in tiles (``scripts/gds_fill.py``). Metal fill follows the
platform's tile sizes and the kit's least filler (2 µm squares) between the core's wires. Activ
and GatPoly fill stay 1.2 µm outside every cell, pad and SRAM.

The fill check of ``scripts/gds_fill.py`` (global density and 800 µm windows at a 400 µm step,
limits of the kit's density rules) fails on five layers, so ``make gds`` stops after writing
``final.gds``:

=========== ======== ========= =========== =========== ========
Layer       Tiles    Global    Window min  Window max  Result
=========== ======== ========= =========== =========== ========
Activ       8,878    35.5%     32.9%       38.2%       pass
GatPoly     5,609    13.2%     8.0%        25.3%       fail
Metal1      24,224   31.6%     25.2%       33.8%       fail
Metal2      56,408   27.6%     18.7%       32.0%       fail
Metal3      52,496   45.5%     24.8%       50.7%       fail
Metal4      55,012   45.7%     26.9%       52.3%       pass
Metal5      86,141   45.8%     24.8%       52.7%       fail
TopMetal1   5,306    42.8%     26.0%       47.0%       pass
TopMetal2   5,264    37.1%     26.1%       39.6%       pass
=========== ======== ========= =========== =========== ========

The kit's density deck (``run_drc.py --density_only``, 6.4 minutes) gave the same global figures
to 0.01% and failed the same layers: GFil.g, M1.j, M2.j, M2Fil.h in seven windows and M3Fil.h
and M5Fil.h in one window each.

Metal1 and Metal2 are short because the rows are full of cells and fill cells, and the script
puts no fill inside the twelve SRAMs, which cover 0.8 mm² and use Metal1 to Metal4 themselves.
GatPoly fill only has the room outside the cells, the pads and the SRAMs. The SRAM layouts carry
no no-fill layer, so metal fill over them, at the kit's spacing to their own metal, is the next
step to try. The fill step takes about 7 minutes
and its density count another 5.

Not checked
-----------

The kit's full DRC and LVS decks, IR drop, sign-off timing and the equivalence of the routed
netlist were not run. ``scripts/check_floorplan.py`` is written for the placed DEF: on the routed one
it reports fill cells that straddle a fence edge, which the fill placement does not avoid. The
separation check passes on the routed DEF (69.6 and 121.0 µm, 7,481 registers). The clock
tree keeps a skew of about 1.2 ns behind the clock gates, which the timing above includes.
