Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 9eace99, tagged ``v1.0``. Its figures come from one ``make signoff`` and
one ``make handoff`` on a clean checkout of that commit (run record "Release 1.0 sign-off").

The chip is routed and streamed to GDS with seal ring and fill. It is not signed off: the
sign-off command gave SIGNOFF FAIL with 25 checks passing, and four items fail.

================================= ======================= ==========================================
Item                              Figure                  Status
================================= ======================= ==========================================
setup, func, slow corner          -0.171 ns, 1 endpoint   missed after three attempts, fault monitor
clock-pin slew at typical         177 ps on 18 pins       missed after three attempts, fault monitor
shapes above Metal5               43 port pins            fault of the command, ``make top-layer``
capacitance at the inout pads     10.39 pF on 10 pF       fault of the command, ``make port-nets``
================================= ======================= ==========================================

Everything else passes: the testbench on the RTL and on the netlists, coverage, mutants,
equivalence, crossings, hold in both modes at every corner, the memory bus windows at the pins,
port skew, electrical limits apart from the pads above, placement, routing apart from the pads
above, antennas, the power grid, static IR drop (0.28%), DRC (0 markers) and LVS.

Changes since the first sign-off run
------------------------------------

* The memory bus releases ``mem_ad`` from its own registers, one set per pad, on the 16 mA
  bidirectional pad, and its read data are sampled on a delayed clock, so that every output and
  input lands in its window at the pins.
* The clock tree's buffers and gates are placed among their loads (clock-pin slew at typical
  from 414 ps to 177 ps at worst).
* Hold is repaired in the scan shift mode beside the functional one, and a post-route ECO stage
  repairs slew, load and timing on extracted wires.
* Fill cells are placed region by region, and the GDS fill meets every density rule of the kit.
* Scan chains start with their falling-edge flop and shift a bit a cycle.
* The testbench's reset run checks what the specification gives while ``scan_en`` is high, and
  new cases catch two more mutants and the model checker's case 5.
* The bus plan, the pad list, the routed separation check, the hand-off views and the picture by
  unit are built by make.

Hand-off views
--------------

``make handoff`` writes, with a manifest: the GDS with seal ring and fill (168.6 MB), the LEF
abstract (0.41 MB), Liberty models at the slow, typical and fast corners (0.13 MB each), the
netlist with and without supply connections (10.6 and 14.4 MB), SPEF at three corners (127 MB
each) and the SDC of both modes. The chapter "Hand-off views" says how each is made and what it
leaves out.
