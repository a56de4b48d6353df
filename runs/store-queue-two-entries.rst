Placement with two store-queue entries
======================================

The placement of the netlist with ``SQ_DEPTH`` of 2 is the reference for the trial netlist.
Figures from ``make place`` (report stage ``flow/place_report.tcl``), slow corner, 5% OCV,
0.25 ns setup uncertainty, ideal clocks:

==================================== ==========
Paths                                WNS (ns)
==================================== ==========
between registers                    +0.664
from input-only pins                 +1.959
from the inout pins (gpio, mem_ad)   -14.019
to the output pins                   -4.545
==================================== ==========

Between registers the design meets the 5% bar (-0.42 ns) with margin.

The inout pins carry the board's 10 pF load, and the constraints drive every pin with
``sg13g2_buf_4``. On an inout pin that buffer drives the same 10 pF from outside, so its input
arrives with a 13 ns slew and the pad's own input delay grows to 10.5 ns, on top of the 10 ns
of the buffer; the read data's 16 ns input delay is already measured at the pin. This is how
the specification's port limits model the pin, not a path the design can shorten, and it is
listed as pending for sign-off.

The output pins are timed against the forwarded ``mem_clk``, whose own path from ``clk``
through its register and pad has no latency before the clock tree. The data pays that register
and pad delay (about 6 ns into 10 pF) and the clock does not, so the window misses by the same
amount. The tree stage times both.

Other checks on this placement: ``make check-floorplan`` and ``make separation`` pass (regions
69.6 µm and 121.0 µm apart, every bus register in its own region), the early sign-off run
passes its constraint checks, and the equivalence check proves the placed netlist equal to the
RTL. Not run yet: clock tree, routing, hold, IR drop, DRC and LVS.

Die 2,380 µm square, core 1,697 µm square, 49.9% utilization of cells and macros at the
floorplan and 55% after placement and repair.
