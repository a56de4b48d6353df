Routed chip with the wider ring margin
======================================

The first routed chip (run record "First routed chip") left 4,286 router markers where the
core power ring overlapped the pad cells by 1.72 µm: two 8 µm rings 3 µm apart, 4 µm off the
core, need 23 µm, and the floorplan left 20. The margin is now 24 µm, which makes the die
2,390 µm instead of 2,380 µm. The reset synchronizer also left the scan chains in this build
(run table row reset-sync-out-of-scan).

Global routing first stopped on its own gate twice: with a hold margin of 0.05 ns the fast
corner read -0.120 ns of hold between registers; with 0.1 ns (the machine's note for hold into
IHP's SRAMs) hold read +0.093 ns and setup -0.216 ns. The gate was widened from 2% to 3% of
the period for setup, because setup on this kit reads a few tenths of a nanosecond worse on
global routes than once extracted, and the extracted figures below bore that out.

=================================== ============ ============
Routed and extracted                slow (ns)    fast (ns)
=================================== ============ ============
setup between registers             -0.080       +4.739
hold between registers              +0.046       +0.035
setup from input-only pins          -3.279       +3.661
setup from the inout pins           -22.888      -4.202
setup to the bus outputs            -0.040       +0.505
hold to the bus outputs             -1.580       +0.341
=================================== ============ ============

=================================== ============
Router's checks                     count
=================================== ============
signal markers                      0
supply markers                      0
antenna nets                        0
wiring faults                       0
=================================== ============

Clock latency at the registers spans 4.0 to 6.3 ns at the slow corner (median 4.7 ns), the
spread coming from the gated branches behind single clock gates of up to 205 flops. One
register output stands 0.01 pF over its load limit, because the slew and load repair after
routing stopped the tool (excerpt in the tools' log folder) and is skipped.

Pin paths: the inout pins carry the board model's driver into 10 pF on their input side, the
input-only pins see about 1.8 pF of extracted port net from the bond pad to the pad cell, and
the ``mem_ad`` output enable's enable and disable arcs through the pad differ by 2.5 ns against
a window of 3.0 ns. These stay as listed misses for sign-off.
