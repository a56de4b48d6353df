Global route: capacity reserved on Metal2 and Metal3
====================================================

The global router counts overflow against each layer's capacity after the adjustment, and
separately reports where demand exceeds what detailed routing can fill. On this die the two
disagree: the larger the reserve, the larger the first figure, while the second falls because
the router spreads the wires. Five settings were routed from the same clock-tree database
(before the SRAM clock buffers), each followed by the stage's own repair:

=================== ============= ================ =========== ============ ===========
Adjustment          Overflow      Die above 100%   Tightest    Setup (ns)   Hold (ns)
(M2 / M3 / M4-M5)   (tracks)      of DR capacity   gcell area
=================== ============= ================ =========== ============ ===========
0 / 0 / 0           0             5.1%             118%        -0.185       +0.018
0.2 / 0.1 / 0       89            4.9%             117%        -0.068       +0.013
0.3 / 0.2 / 0.1     355           3.5%             116%        -0.039       -0.029
0.4 / 0.3 / 0.05    1,111         1.9%             114%        +0.009       +0.034
0.65 / 0.5 / 0.15   13,135        0.2%             110%        +0.047       +0.020
=================== ============= ================ =========== ============ ===========

Setup and hold are the worst slacks of the repair session (pin paths excepted) on global
routes, both corners. For every adjusted setting the router reported that each edge over its
adjusted capacity still had free tracks, so none was over its real tracks. At 0.65, 0.5 and
0.15 the tightest area, at (1152, 1368) µm, needed 110% of what detailed routing can fill.

With the SRAM clock buffers in the tree, the same setting gave 9,334 tracks over the adjusted
capacity, 0.1% of the die above 100% and a tightest area of 107%.

The flow keeps 0.65, 0.5 and 0.15. No edge is over its real tracks, the hot spots cover the
least of the die, and timing is best. The tightest area is in the junction of the central
channel and the northern gap, where the ``u_voter`` guide was placed at 82% density. The
detailed route from this setting converged in about 20 s to 12 markers on signal nets, all
at the power ring (see the run record "First routed chip"). The stage stops only when global
routing itself fails, that is when an edge has no free track left.

Not tried: a larger voter guide, which would ease the hot spot but changes the floorplan.
