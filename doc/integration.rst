Integration notes
=================

``kunming`` is a complete die with its own pad ring, seal ring and fill, for a ceramic quad
flat pack of 72 leads. It is signed off flat as one level. The pinout keeps the memory bus of
the earlier single-core part on the south edge, so boards of that part can be reused. The
views that are handed over, and what each leaves out, are described in the chapter
"Hand-off views".

The chip is release 2.1's, laid out again on release 2.1's floorplan at 50% utilization. As at
release 2.1, the core is sized from the synthesized cells and the macros, and the spare cells are
not counted in its size. Its function, pins, package and board are those of
release 2.1, and software and production test programs of release 2.1 run on it unchanged.

================== ===================== =====================
Figure             Current layout        Release 2.1
================== ===================== =====================
die                2,390 µm square       2,390 µm square
core               1,696.8 × 1,697.2 µm  1,696.8 µm square
core utilization   50%                   50%
bond pad pitch     96.00 µm              96 µm
================== ===================== =====================

Every SRAM stands unrotated or mirrored, as at release 2.1. Release 3.0's compact die (65%
utilization, 2,190 µm square, bond pads 85.00 µm apart, the south cores' tag SRAM pairs turned
by 90 degrees) is rebuilt from commit fbd42dc.

Pins and pads
-------------

The pins and their functions are specified in the interface chapter ("Kunming-MCU
interface", section "Pins"). The position of every pad, with its cell, drive and bond pad
centre, is given in the chapter "Pad list", which is generated from the floorplan and
checked against that pin table.

Each edge holds 18 pads between two ``sg13g2_Corner`` cells, in the same order and with the
same corner cells as release 2.1. The signal pads are the kit's input, output and
bidirectional pad cells, each with a 70 µm bond pad, and the pad list gives the cell and
drive of each. The bond pads of every edge stand where release 2.1's did, because the die is
release 2.1's size. The
bonding must follow the centres of the chapter "Pad list". ``clk``, ``rst_n``, the SPI pins
and the monitor outputs are placed on the north edge, facing the north core and the junction
where the voter, the mode control and the SPI registers sit. ``mode_sel``, ``upset_in`` and
``scan_en`` are placed at the north ends of the west and east edges, next to the gap that
leads to the junction. The GPIO pins are split between west and east, so in test mode the
scan inputs (``gpio[7:0]``) enter on the west and the scan outputs (``gpio[15:8]``) leave on
the east.

============ ======= ========
Supply       Pairs   Voltage
============ ======= ========
VDD, VSS     8       1.2 V
IOVDD, IOVSS 6       3.3 V
spare VSS    1 pad   0 V
============ ======= ========

The core supply is timed at 1.08 V (slow corner) and 1.32 V (fast corner). Static IR drop
stays within 3% on each core rail. The chip has one core supply domain and no power
switches.

Board timing at the pads
------------------------

The board timing is constrained at the pins, in the functional constraints
(``constraints/func.sdc``). Every output is loaded with 10 pF. The edges that arrive at
the inputs are a board assumption. An input-only pin is driven by a model buffer
(``sg13g2_buf_4``). The bidirectional pins ``mem_ad`` and ``gpio`` are given an input
transition equal to the edge that the kit's 30 mA bidirectional pad
(``sg13g2_IOPadInOut30mA``) gives into 10 pF, about 2.5 ns at the slow corner by its
Liberty, as if the board's devices were built like the chip. They must drive edges at
least as fast.

========================================================= =========================================
Pins                                                      Requirement at the pins
========================================================= =========================================
``mem_ad`` (out), ``mem_cs_n``, ``mem_we_n``, ``mem_ale`` change within 1.5 ns of the falling edge
                                                          of ``mem_clk``
``mem_ad`` (in), ``mem_wait``                             valid from 16 ns to 27 ns after a rising
                                                          edge of ``mem_clk``, sampled at the next
                                                          rising edge
``spi_mosi``, ``spi_cs_n``                                20 ns setup and 10 ns hold at the rising
                                                          ``spi_sck`` edge
``spi_miso``                                              valid 25 ns after the falling ``spi_sck``
                                                          edge
``gpio``, ``rst_n``, ``upset_in``, ``mode_sel``           asynchronous, synchronized on chip
``upset_in``                                              each pulse high, and each gap between
                                                          two pulses low, for at least one
                                                          ``clk`` period plus the synchronizer's
                                                          setup and hold at the slow corner,
                                                          about 10 ns. A shorter pulse or gap
                                                          may be missed or merged.
``scan_en``, ``test_mode``                                held at 0 in use
========================================================= =========================================

The exceptions in the constraints each carry their reason beside them.

Power-up and reset
------------------

The registers hold unknown values at power-up until ``rst_n`` is low. ``rst_n`` must
therefore be held low until both supplies are stable, and ``clk`` must run when it is
released. Each reset is described below as it acts alone.

``rst_n`` is low active and may be asserted at any time. It resets every register on
``clk`` at once, without a clock edge. While it is low, ``mem_clk`` is low, both chip
selects are high, ``mem_ad`` is released, the GPIO pins are inputs and an SPI frame is
ignored. Stores still queued when it falls are lost. It is released through a two-stage
synchronizer, so the logic leaves reset on the second rising ``clk`` edge after
``rst_n`` rises. ``mode_sel`` must be stable while ``rst_n`` is low and in the cycle after
the release.

The first access after ``rst_n`` can be an SPI frame, which may begin in the first
``clk`` cycle after the reset ends. The memory port accepts requests from that cycle on,
but the cores first clear their cache tags for 64 cycles. The first bus transaction is
therefore a line read from 0x0000_0000 that starts no earlier than 64 ``clk`` cycles
after the release.

``spi_cs_n`` high resets the SPI frame logic (bit counter and command) and aborts a frame
in progress. A write whose 40th rising ``spi_sck`` edge has not come is not performed, and
nothing else changes. The next frame starts at the falling ``spi_cs_n``, at least 20 ns
before its first rising ``spi_sck`` edge. After a reset, a frame is taken only if
``spi_cs_n`` was high at a rising ``clk`` edge after ``rst_n`` rose and before the frame
began, and before the first frame it must be high at two such edges (interface chapter,
section Resets). The board should therefore hold ``spi_cs_n`` high while ``rst_n`` is low,
or keep it high for 16.7 ns after the release. A frame cut by ``rst_n`` is ignored whole,
and so is any part of it that follows the release.

Clocks
------

============= ======== ==================== ================================================
Clock         Pin      Frequency            Use
============= ======== ==================== ================================================
``clk``       in       120 MHz (8.333 ns)   every register except the SPI frame logic
``mem_clk``   out      40 MHz (25 ns)       ``clk`` divided by 3, high one ``clk`` cycle in
                                            three, forwarded with the memory bus
``spi_sck``   in       up to 15 MHz         SPI mode 0, asynchronous to ``clk``, running
                                            only inside a frame
``clk``       in       25 MHz (40 ns)       scan shift
============= ======== ==================== ================================================

``mem_clk`` is made from ``clk`` on chip, so the board gives it no clock of its own. The
memory outputs change at its falling edge and the chip samples ``mem_ad`` and ``mem_wait``
at its rising edge.

SPI registers
-------------

The SPI frames and the register map are specified in the interface chapter ("Kunming-MCU
interface", sections "SPI port" and "Registers"). A write frame takes 40 ``spi_sck``
cycles and a read frame 48, with the 8 turnaround clocks between the command byte and the
data.

ID, the watchdog interrupt and the disagreement counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID reads 0x4B4D0201 on the current layout and at releases 2.1 and 3.0, and 0x4B4D0200 at
release 2.0. Bits 31 to 4 hold the design identifier 0x4B4D020 and bits 3 to 0 the metal
revision, which is 1 on the current layout and at releases 2.1 and 3.0 and 0 at release 2.0.
Software should compare bits 31 to 4 to identify the design and read bits 3 to 0 for the
revision.

The revision tells release 2.1 from release 2.0, but it cannot tell release 3.0 or the
current layout from release 2.1. All three are drawn with revision bit 0 on its tie-high cell
and have the same registers and pins. This is a known weakness of release 3.0. Later
metal-only changes step the revision differently on release 2.1's and release 3.0's dies, so
that they can be told apart:

=================== ======================================== =======================
Die                 Later metal-only changes                 First change reads ID
=================== ======================================== =======================
release 2.1's base  count on from revision 2                 0x4B4D0202
release 3.0         step the revision with bit 3 set         0x4B4D0209
=================== ======================================== =======================

From release 2.1 a rise of ``wdog`` sets IRQ bit 4 in the next ``clk`` cycle, and
``fault_irq`` stays high until software clears the bit by writing 1 to it, even after
``wdog`` has fallen at the next accepted bundle. A handler that reads IRQ after ``fault_irq``
rises therefore also sees a watchdog expiry that has already ended. A write of 1 to bit 4 in
the cycle of a new rise leaves the bit set, as for the other bits, and a write of 0 leaves it
alone. On release 2.0 bit 4 reads 0, ``fault_irq`` does not follow the watchdog, and software
sees the expiry only in STATUS.13 or on the ``wdog`` pin while it lasts. A handler written for
release 2.0 that clears IRQ by writing back the value it read works on release 2.1 unchanged,
and one that writes 0xF leaves bit 4, and with it ``fault_irq``, set.

Software clears a core's disagreement counter by a write frame of any data to DISAGREEn. The
other registers keep their values, so a core's disagreement rate can be measured over an
interval of the program's choosing, and a saturated counter (65,535) can be restarted
without a reset. A disagreement of that core counted in the cycle in which the write takes
effect is counted after the clear, and the counter then reads 1. The interface chapter,
sections "Registers" and "Ordering", gives the rules.

Earlier releases read ID 0x4B4D0100. Release 1.2 clears the counters as above, while release
1.1 ignores writes to them and clears them only by ``rst_n``. Software cannot tell these two
apart by ID.

Test mode and scan
------------------

Full scan uses eight chains. ``test_mode`` high selects ``clk`` for the SPI logic, and
``scan_en`` high shifts every chain by one flop on each rising ``clk`` edge. Chain n
enters on ``gpio[n]`` and leaves on ``gpio[n+8]``. The tester drives the inputs 5 ns to
10 ns after the rising ``clk`` edge and reads the outputs 10 ns before the next, at 25 MHz.
``rst_n`` is held high while the chains shift, because the two flops of the reset
synchronizer are not in the chains and keep the logic out of reset. The SRAM test ports
stay idle.

========= ================== ============= =============
Chain     Flops of           Scan in       Length
========= ================== ============= =============
0         ``u_cpu0``         ``gpio[0]``   835
1         ``u_cpu0``         ``gpio[1]``   834
2         ``u_cpu1``         ``gpio[2]``   835
3         ``u_cpu1``         ``gpio[3]``   834
4         ``u_cpu2``         ``gpio[4]``   835
5         ``u_cpu2``         ``gpio[5]``   834
6         the rest           ``gpio[6]``   1,289
7         the rest           ``gpio[7]``   1,288
========= ================== ============= =============

The chains hold 7,584 flops, 84 of them spare flip-flops, which hold their own value in
functional use. A full load takes 1,289 shift cycles, 51.6 µs at 25 MHz. These lengths and
counts are those of release 3.3 (run "release-3.3"), and equal those of releases 3.1 and 3.2. The order of the flops in each chain is written by the
layout flow with the routed database. The chains are tested by a flush simulation through
all eight, and no test patterns are handed over.

Spare cells
-----------

The chip carries spare cells for a later change made in the metal layers alone. They stand
in clusters of 22 cells, each inside the fence or guide of the unit that it serves, with
their inputs on tie cells and their logic outputs open (specification, section Floorplan).
Such a change uses the spares in place, rewires only the metal layers and steps the metal
revision in ID. Two lists are handed over for it beside the views of the chapter "Hand-off
views":

======================== ===============================================================
File                     Contents
======================== ===============================================================
``spare_cells.csv``      every spare cell with its cell type, unit and place
``metal_revision.csv``   the tie cells of the metal revision, two for each bit
======================== ===============================================================

Release 2.1 is the first such change: it uses 10 spares of ``u_spi``'s clusters, which its
``spare_cells.csv`` marks ``used by change 2``, and leaves 980 free, the whole cluster
``u_spi.spare_01`` among them. No change has been made on the current layout, whose 924 spare
cells in 42 clusters its ``spare_cells.csv`` marks free.

Known misses
------------

Release 3.3 (commit d5f3a41) is not signed off. Its release run, one ``make signoff`` on a
clean checkout, gave SIGNOFF OPEN with only the three rows of ``signoff/pending`` open: the two
faults of the sign-off command below and the bound on the ``spi_cs_n`` synchronizer's
spi_sck-launched path (run "release-3.3").

Release 3.2 (commit 39c9086) breaks the kit's recommended rule TM2.bR in two places, listed as
``kunming:drc:rule/TM2.bR`` (2): the core ring's VDD and VSS lines on TopMetal2 are 8 µm wide
and stand 3 µm apart along the south and north sides, where the kit recommends 5 µm. The
earlier releases were drawn with the same ring. The sign-off's DRC runs the kit's main and extra
rules, which leave this rule out. Release 3.3 draws those lines 7 µm wide and 5 µm apart, and
its sign-off runs the rule as an own deck (run record "TopMetal2 ring spacing").

Release 3.0 (commit fbd42dc) is not signed off. Its release run, one ``make signoff`` on a
clean checkout, gave SIGNOFF OPEN with only the two items below open, both faults of the
sign-off command (run record "Compact die", run "release-3.0").

Release 2.0 (commit e1098e1, tag ``v2.0``) is not signed off. Its release run, one ``make
signoff`` on a clean checkout, gave SIGNOFF OPEN with only the two items of release 1.1 below
open (run record "Release 2.0 layout and sign-off"), and its hand-off views come from the same
checkout.

Release 1.2, which is release 1.1 with the DISAGREE clear made as a patch of its routed chip,
is not signed off. Its sign-off run gave SIGNOFF OPEN for the patched chip and for release 1.1
beneath it (run record "Release 1.2 sign-off"). The patched chip has the two items of release
1.1 below open, and misses one target of the change itself: the patch stage rerouted 908 nets
against its target of 400 set before the stage ran (a recount of the patch's own nets gives
405, and the configuration was raised to 490 after the run), because the router rips up and
reroutes wired nets beside the patch's own (run record "Engineering change 1"). That target bears on how far the patch
disturbed the frozen layout, not on the chip's function or timing, which pass.

Release 1.1 is not signed off: its sign-off run gave SIGNOFF OPEN, with every target met and two
items open, both faults of the sign-off check (run record "Release 1.1 sign-off"):

================================= ======================= =============================================
Item                              Figure                  Cause
================================= ======================= =============================================
shapes above Metal5               43 port pins            the bond pads' TopMetal2 port pins, counted
                                                          as signal wiring by the check
capacitance at the inout pads     10.39 pF (limit 10)     the check adds the pad pin's own capacitance
                                                          to the 10 pF board load
================================= ======================= =============================================

The project's own checks (``make top-layer``, ``make port-nets``) show that no signal wire or via
lies above Metal5 and that the port nets carry no wire, so that each pad sees the board's 10 pF
alone. The fault monitor's setup miss and clock-slew miss of release 1.0 are closed (setup
+0.256 ns at the slow corner over the whole chip, clock-pin slew 97.8 ps at the typical corner).
