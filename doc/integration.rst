Integration notes
=================

``kunming`` is a complete die of 2.35 mm square with its own pad ring, seal ring and
fill, for a ceramic quad flat pack of 72 leads. It is signed off flat as one level.
The pinout keeps the memory bus of the earlier single-core part on the south edge, so
boards of that part can be reused.

Pads
----

Each edge holds 18 pads between two ``sg13g2_Corner`` cells. Signal pads are
``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut30mA`` for outputs and
``sg13g2_IOPadInOut30mA`` for ``mem_ad`` and ``gpio``, each with a 70 µm bond pad.
South and north count from west to east, west and east from south to north.

==== ================= =============== ================= =================
Slot South             West            North             East
==== ================= =============== ================= =================
0    ``mem_ad[0]``     ``gpio[0]``     VDD               ``gpio[8]``
1    ``mem_ad[1]``     ``gpio[1]``     VSS               ``gpio[9]``
2    ``mem_ad[2]``     VDD             ``spi_sck``       VDD
3    ``mem_ad[3]``     VSS             ``spi_cs_n``      VSS
4    ``mem_ad[4]``     ``gpio[2]``     ``spi_mosi``      ``gpio[10]``
5    ``mem_ad[5]``     ``gpio[3]``     ``spi_miso``      ``gpio[11]``
6    ``mem_ad[6]``     IOVDD           IOVDD             IOVDD
7    ``mem_ad[7]``     IOVSS           IOVSS             IOVSS
8    ``mem_clk``       ``gpio[4]``     ``clk``           ``gpio[12]``
9    ``mem_cs_n[0]``   ``gpio[5]``     ``rst_n``         ``gpio[13]``
10   ``mem_cs_n[1]``   VDD             VDD               VDD
11   ``mem_we_n``      VSS             VSS               VSS
12   ``mem_ale``       ``gpio[6]``     ``fault_irq``     ``gpio[14]``
13   ``mem_wait``      ``gpio[7]``     ``wdog``          ``gpio[15]``
14   IOVDD             IOVDD           ``test_mode``     IOVDD
15   IOVSS             IOVSS           VDD               IOVSS
16   VDD               ``mode_sel[0]`` VSS               ``upset_in``
17   VSS               ``mode_sel[1]`` VSS (spare)       ``scan_en``
==== ================= =============== ================= =================

The south edge keeps the order of the single-core part. ``clk``, ``rst_n``, the SPI
pins and the monitor outputs face the north core and the junction where the voter, the
mode control and the SPI registers sit. ``mode_sel``, ``upset_in`` and ``scan_en`` sit
at the north ends of the west and east edges, next to the gap that leads to the
junction. The GPIO pins are split between west and east, so in test mode the scan
inputs (``gpio[7:0]``) enter on the west and the scan outputs (``gpio[15:8]``) leave on
the east.

Supplies
--------

============ ======= ========================================= ========
Supply       Pairs   Pads                                      Voltage
============ ======= ========================================= ========
VDD, VSS     8       south 1, west 2, north 3, east 2          1.2 V
IOVDD, IOVSS 6       south 1, west 2, north 1, east 2          3.3 V
spare VSS    1 pad   north edge, slot 17, next to the corner   0 V
============ ======= ========================================= ========

The core supply is timed at 1.08 V (slow corner) and 1.32 V (fast corner). Static IR drop stays
within 3% on each core rail. The chip has one core supply domain and no power
switches.

Clocks
------

================ ================ ============================================================
Clock            Pin              Board requirement
================ ================ ============================================================
``clk``          ``clk``          120 MHz (8.333 ns) in use, 25 MHz (40 ns) in scan shift
``mem_clk``      ``mem_clk``      output, ``clk`` divided by 3, high one ``clk`` cycle in three
``spi_sck``      ``spi_sck``      up to 15 MHz, SPI mode 0, asynchronous to ``clk``
================ ================ ============================================================

The board timing is constrained at the pins, with 10 pF on every output:

* Memory outputs (``mem_ad``, ``mem_cs_n``, ``mem_we_n``, ``mem_ale``) change within
  1.5 ns of the falling edge of ``mem_clk`` at the pins.
* Read data (``mem_ad``, ``mem_wait``) must be valid from 16 ns to 27 ns after a rising
  edge of ``mem_clk`` at its pin. The chip samples it at the next rising edge.
* ``spi_mosi`` and ``spi_cs_n`` need 20 ns of setup and 10 ns of hold at the rising
  ``spi_sck`` edge, and ``spi_cs_n`` falls at least 20 ns before the first rising edge.
  ``spi_miso`` is valid 25 ns after the falling edge.
* ``gpio``, ``rst_n``, ``upset_in`` and ``mode_sel`` are asynchronous and synchronized
  on chip.
* ``scan_en`` and ``test_mode`` are held at 0 in use. In scan shift the tester drives
  inputs 10 ns after the rising ``clk`` edge and reads outputs 10 ns before the next.

The constraints for the two timing modes are ``constraints/func.sdc`` and
``constraints/shift.sdc``. Their exceptions each carry their reason beside them.

Reset
-----

``rst_n`` is low active and may be asserted at any time. The chip releases it through a
two-stage synchronizer, so the logic leaves reset on the second rising ``clk`` edge
after ``rst_n`` rises, and ``clk`` must run for that. ``mode_sel`` must be stable while
``rst_n`` is low and in the cycle after its release. After the release the cores spend
64 cycles clearing their cache tags, then fetch from 0x0000_0000 in external memory.
While ``rst_n`` is low ``mem_clk`` is low, both chip selects are high, ``mem_ad`` is
released, the GPIO pins are inputs and an SPI frame is ignored. Stores still queued
when ``rst_n`` falls are lost.

Hand-off views
--------------

============== ================================================ ==========================
View           Content                                          Made by
============== ================================================ ==========================
netlist        gate-level Verilog of ``kunming``                ``make synth``
SDC            timing constraints, one file a mode              ``constraints/``, as
                                                                written
placed DEF     placed design, used by the early sign-off        ``make place``
GDS            merged layout with pad ring, seal ring and fill  routing stages, not yet in
                                                                the Makefile
LEF            abstract of the die with its pad pins            routing stages, not yet in
                                                                the Makefile
Liberty        timing of the pins at the slow and fast corners  routing stages, not yet in
                                                                the Makefile
SPEF           parasitics of the routed design                  routing stages, not yet in
                                                                the Makefile
============== ================================================ ==========================

``make synth`` writes the netlist to ``build/synth/kunming.v`` and ``make place`` the
placed design to ``build/layout/``. ``make signoff`` checks the routed chip. The views
that follow routing will be written by the Makefile once its routing stages exist, and
until then this table lists them as missing.
