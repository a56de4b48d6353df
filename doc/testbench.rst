Testbench
=========

The testbench ``kunming_tb`` holds one ``kunming`` with the board around it: a memory
device on the bus, a monitor of the bus pins and an SPI master. It drives ``clk`` at
8.333 ns (``+period_ns``), ``rst_n``, ``mode_sel``, ``upset_in``, the GPIO inputs and the
two test pins, and it judges only what is seen at the pins and in the SPI registers.
Each run is one line of plusargs in ``design.json`` (``bench.plusargs``, repeated in
``tb/runs.txt``). ``+test`` takes a list of tests, which run in order with a reset of four
cycles between them. Every test ends with a read of ID, which must be 0x4B4D0201. A passing
run ends with ``BENCH PASS``. Every error prints a ``BENCH FAIL`` line, and the first ends
the run 2 µs later unless ``+keep_going`` is given. A run watchdog of ``+limit_us``
(3,000 µs by default) fails a run that hangs. A failed run ends in ``$fatal`` and a passing
run in ``$finish``, so the simulator's exit status is 0 only for a run that ends with
``BENCH PASS``. A test starts 1 ns into the first ``clk`` cycle after the reset ends, the
earliest start that the interface chapter promises for an SPI frame.

The bench is that of release 2.1 with four tests added for defects. Three are defects of
release 3.0's RTL that the current chip repairs: ``replay_pair`` (two uncached loads around a
rollback), ``queue_pointer`` (the report of a store-queue pointer parity error) and
``spi_reset`` (an SPI frame begun while ``rst_n`` is low). Each failed on that RTL and passes
on the current one (run record "Repaired chip"). The fourth, ``queue_alone`` (a store-queue
pointer parity error in a core that runs alone), fails on release 3.1's RTL, where the core
does not stop and a later mode change is never taken.

Test programs
-------------

The programs of ``tests/cases`` and their expected memory come from the reference model
(``model/gen_cases.py``, ``make cases``). Each case has an image (``.hex``), the
addresses the bench needs (``.sym``) and one ``.exp`` file for each scenario, which
lists every word that the model says the run leaves in memory and in the device's
scratch area, with the bench's procedure in its header. The model runs every scenario
under several schedules and fault positions and fails when a checked word depends on
them. ``make cases-check`` fails when a file in ``tests/cases`` is out of date. A few
short programs (``spin``, ``refetch``, ``echo``, ``zero``, ``walk``, ``request``,
``join``, ``choice``, ``csr``, ``vote``, ``pair``, ``queue`` and ``alone``) are written into
the device by the bench itself.

Checkers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Checker
     - Checks
   * - ``memory_device``
     - External memory of 64K words on ``mem_cs_n[0]``, and on ``mem_cs_n[1]`` a FIFO at
       0x8000_0000 that returns a new value at each read, the DONE and FAIL mailboxes at
       0x8000_0100 and 0x8000_0104, 4 KB of scratch at 0x8000_1000, and from 0x9000_0000
       a region whose every read returns the address bits 15:0 and the read's number in
       the region, remembering the value of each address's first read. Read data and
       ``mem_wait`` are valid only from 16 ns after a rising ``mem_clk`` edge to 2 ns
       after the next one and inverted outside, so a chip that samples in another phase
       reads wrong data. Wait states, long waits and holds of a chosen transaction are
       set by the bench. A DONE store from a hart that has no stream in the mode fails.
   * - ``bus_monitor``
     - Outputs change only at a falling ``mem_clk`` edge. ``mem_clk`` is high for one
       ``clk`` cycle in three. Both chip selects are high and ``mem_ale`` is low while
       ``rst_n`` is low. Framing, lengths without wait states (line read 21 bus cycles,
       word read 9, store 4 plus its bytes), alignment, the target of each chip select,
       the idle cycle between transactions, and 63 ``clk`` cycles for a line read at the
       pins. It counts the word reads of each address.
   * - ``spi_master``
     - Mode 0 frames. ``spi_mosi`` is valid only within setup and hold of its edge and
       inverted outside. ``spi_miso`` is 0 outside a read's data bits.
   * - ``kunming_tb``
     - Memory and scratch words against the ``.exp`` files, the bus writes of a faulty
       run against those of the fault-free run (as a multiset), the number of FIFO
       reads, register values, IRQ as five bits with bits 31:5 read as 0 and
       ``fault_irq`` against them, DISAGREE counters and STATUS fields.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - What it checks
   * - ``test=workload,case=workload``
     - The workload in each fixed mode against its expected memory, and the figures
       ``retire_pkc_*`` and ``fill_cycles``. A stream that retires fewer than 950
       instructions per 1,000 cycles, 95% of one a cycle, fails the run.
   * - ``test=program,case=hazards,modes=012``
     - Store and load interlocks (DR-01 to DR-03) in each fixed mode.
   * - ``test=program,case=boot,modes=0123``
     - Boot in each ``mode_sel`` setting, DONE only from the mode's streams (DR-04).
   * - ``test=modes,case=modes``
     - Every mode change with a fill in flight (DR-05, DR-14, review case 1), then
       ``cycleh`` read by every core and a join that continues from ``u_cpu0``.
   * - ``test=inject,queue_pointer,queue_alone,case=inject``
     - Resync, rollbacks, shadow and queue upsets and request disagreements in dual and
       triple mode (DR-06, DR-07, DR-10, DR-11, review cases 2 and 3), and the store
       choice with one core excluded. Then ``queue_pointer`` (DR-40): pointer injections
       into ``u_cpu1`` bit 0 and ``u_cpu0`` bit 1 in dual mode, with the group's stores
       queued behind a held read of ``u_cpu2``, and into ``u_cpu2`` bit 1 and ``u_cpu0``
       bit 0 in triple mode, with a group store held at its first data byte. Every store
       goes out once, IRQ bit 0 is set, the injected core's DISAGREE counter reads 1 and
       EVENTS reads 1. Then ``queue_alone``: pointer injections into ``u_cpu0`` bit 1 in
       independent mode and into ``u_cpu2`` bit 0 in dual mode, with two stores of that core
       to line 0x2000 queued behind a held read of the other requester. The core must stop
       with IRQ reading 0x00000004 and STATUS.10:8 showing it, DISAGREE0 to DISAGREE2 and
       EVENTS must read 0, and its stores never go out. An override to triple must be taken
       within 2,000 cycles, and the group then stores a register of ``u_cpu0``'s program
       without a disagreement. Back in the first mode the stopped core reloads the stored
       word and must read it from memory, since the stop swept its tags. A third injection,
       into ``u_cpu0`` bit 0 in independent mode, is written while the first of the two
       stores is held at its first data byte with the second queued, and the checks above
       then apply except that the held store must go out once with its data.
   * - ``test=replay,replay_pair,case=replay``
     - Held FIFO loads with rollbacks, joins and mode changes (DR-07, DR-12, DR-13,
       review case 4, model case 5), shadow double errors, and two shadow upsets of one
       word around its vote. Then ``replay_pair`` (DR-39): loads of 0x9000_0010 and
       0x9000_0020 and stores of both, with the fetch of their line held while a retire
       injection into ``u_cpu0`` is written, in dual mode and in triple mode with a
       second injection into ``u_cpu1`` (no majority). Each word is read once on the bus,
       each store goes out once with the first value read, and IRQ reads 0x00000001.
   * - ``test=spi,spi_reset``
     - Register reset values, read and write, aborted frames, frames in and just after
       reset, IRQ clearing and back-to-back CYCLE reads (DR-08 to DR-10, review case 6).
       Then ``spi_reset`` (DR-41): a write of WDOG whose ``spi_cs_n`` falls 10 ns before
       ``rst_n`` rises, with its first ``spi_sck`` edge 10 ns after the release, and one
       with a single ``spi_sck`` clock before the release and the 40 clocks after it. WDOG
       must read 0, and a frame whose ``spi_cs_n`` falls in the first cycle after the
       reset ends is performed.
   * - ``test=reset,case=reset``
     - The ``scan_en`` window below, ``rst_n`` with the bus busy and an SPI frame
       running, and boots again with the memory unchanged and with new boot code (review
       case 5).
   * - ``test=program,case=hazards,modes=12,long_wait=150,...``
     - The hazards case in dual and triple mode with ``mem_wait`` held for 150 bus
       cycles on every fourth transaction, reaching both a read and a write.
   * - ``test=gpio,wdog_irq,case=gpio``
     - GPIO through the synchronizers, the watchdog with IRQ bit 4, cores stopped by
       EBREAK, by an illegal instruction and by an unknown CSR, and ``fault_irq``, then
       the watchdog interrupt test ``wdog_irq`` (section Engineering change 2).
   * - ``test=monitor,limit_us=12000``
     - The fault-rate monitor's windows and thresholds with ``upset_in`` pulses, and the
       override against it.
   * - ``test=disagree_clear,limit_us=4000``
     - The clear of DISAGREEn by a write in mid-traffic in each mode, at the edge at
       which the counter takes a disagreement (the SPI frame stepped in single cycles
       against the rise of ``fault_irq``), of one counter beside the other two, after 255
       counts, and in the first cycle after reset. The SPI run writes DISAGREE0 and
       DISAGREE1 as clearable registers.

Model case 5 (chapter Model checking, section Testbench cases) is a scenario of the
replay case. The pair's first FIFO load is held on the bus while a retire injection
into ``u_cpu1`` and an override to independent are written. The rollback discards the
load before its verdict and the change follows the recovery. The run checks
``replay.override.exp``, which holds the FIFO values 1 to 8 in order, and that the FIFO
was read exactly 8 times.

Running
-------

The sign-off command builds the bench and runs every line on the RTL (``signoff run
signoff/kunming.toml --only bench``). It also judges coverage and mutants on the RTL
(``--only coverage,mutants``), and in a whole run it repeats every line on the
synthesized and the final netlist from three random starts and from all ones (gatesim).
The simulator and its options are named in ``tools/``. A single run can be repeated from
the ``.cmd`` file beside its log in the sign-off's output folder.

The bench keeps to what the sign-off requires of it: at most twelve runs, no access
inside ``dut``, no files written, and every judgement after reset has acted.

Saturation run
~~~~~~~~~~~~~~

The ``disagree_clear`` run of the bench list counts DISAGREE2 to 255. ``make saturation``
repeats it on the RTL in the simulator with ``+disagree_count=65535``. That sends 65,535
retire injections into ``u_cpu2``, requires the counter to stop at 65,535 and to stay
there after one more disagreement, then clears it and counts 256 again. The run takes
21.3 million ``clk`` cycles (177 ms of simulated time, against a watchdog of
``+limit_us=400000``) and 10 to 12.5 minutes. It is part of ``make signoff`` and passes
when the simulator exits with 0 and the log ends with ``BENCH PASS``.

Metal revision
--------------

ID bits 3 to 0 depend on which cell of each tie pair carries the bit's net, which only a
netlist shows, so the revision is checked by gate-level simulation. ``make
revision-gatesim`` copies the routed netlist (``REVISION_NETLIST``, by default
``build/layout/final.v``) and has ``scripts/revision_move.py`` write copies in which the
net ``u_spi.u_metal_revision.bit_net[b]`` is moved from ``u_bit<b>_lo`` to
``u_bit<b>_hi`` and the tie-low output is left open, as a metal-only change does. The
testbench ``tests/revision/revision_tb.sv`` then reads each netlist over SPI. The chip is
drawn with bit 0 on its tie-high cell (revision 1), so the copies move bits 1 and 3.

=================== ========= ============
Netlist             Bit moved ID read
=================== ========= ============
as routed           none      0x4B4D0201
copy                1         0x4B4D0203
copy                3         0x4B4D0209
=================== ========= ============

The testbench holds ``test_mode`` and ``scan_en`` low, starts with every register at X and
cells without delay, and holds ``rst_n`` low for 8 ``clk`` cycles. Four cycles after the
release it sends two read frames in mode 0 at 15 MHz, with ``spi_cs_n`` falling 33 ns
before the first rising ``spi_sck`` edge. CONTROL must read its reset value 0x00000008,
which shows that the frame itself works, and ID must read the value given by
``+expect_id``. ``spi_miso`` must be 0 before the data bits and after the frame. A run
passes with the line ``REVISION PASS`` and exit status 0, and the target fails unless all
three pass.

The script refuses a netlist (exit 1) in which either cell of the pair is missing or of
another type, the bit's net is not on the tie-low cell or has no other load, or the
tie-high cell drives a net other than ``open_net[b]`` or one with a load. A netlist whose
bit has already been moved is therefore refused.

The target was seen failing on four bad inputs at release 2.0, whose runs expected
0x4B4D0200 as routed, 0x4B4D0201 with bit 0 moved and 0x4B4D0208 with bit 3 moved. With the
moved copy expected to read the unchanged ID, the run of bit 0 failed:

.. code-block:: text

   revision: ID reads 4b4d0201, expected 4b4d0200
   REVISION FAIL 1 errors

The netlist as synthesized, expected to read 0x4B4D0201, read 0x4B4D0200 and failed. A copy
with bit 0 already moved was refused for that bit, and the other two runs read 0x4B4D0201
and 0x4B4D0209. The routed netlist of release 1.1, which has no revision cells, read
0x4B4D0100 and both moves were refused.

``make ci`` runs the target on the placed netlist and ``make signoff`` on the routed one. On
the routed netlist of release 3.3's release run "release-3.3", the three runs
read 0x4B4D0201, 0x4B4D0203 and 0x4B4D0209 as expected, as they did on the routed netlists of
the release runs "release-3.2b" and "release-3.1" and of release 3.0 (run compact-8). The checks of a
later metal-only change read its routed netlist as it stands and expect 0x4B4D0209 by
default, the first revision with bit 3 set.

The scan_en window of the reset run
-----------------------------------

The reset run first checked ``scan_en`` raised with ``test_mode`` low against the RTL,
where ``scan_en`` only forces the clock gates' test enable. The bench raised it for 300
cycles and required that the bus pins changed away from a falling ``mem_clk`` edge at
least once, because the gated clock of the bus pin registers then passes every edge.
In the scanned netlist ``scan_en`` also switches every flop to its scan input, and the
first whole sign-off run failed there from all four starts:

.. code-block:: text

   kunming:gatesim:final/test=reset,case=reset
   BENCH FAIL bus pins changed only where mem_clk falls while scan_en was high at 2629.4 ns, cycle 315

The check held the chip to a property of one implementation that no user relies on.
The specification (section Test) now states what the chip does and guarantees, and the
run checks that instead, on the RTL and on every netlist alike. The first boot of the
memory-unchanged case runs to DONE, ``scan_en`` is raised for 300 cycles with nothing
at the pins judged, and ``rst_n`` falls while ``scan_en`` is still high. From the next
cycle the monitor again requires an idle bus in reset. ``scan_en`` then falls, the
memory image is restored and the reset is released. The first transaction must be the
fetch of line 0, no sooner than the 64-cycle tag sweep, the second boot must leave the
memory of ``reset.again.exp``, and every SPI register must read its reset value.

Without the reset pulse the same check fails on the final netlist of that run
(STATUS reads 0x00000070, mode 0 and ``mode_sel`` 0, against 0x00020072), while the
RTL passes it.

Mutants
-------

The mutant run of the first whole sign-off left five mutants alive. Two now have tests
that catch them, and three are equivalent at the pins. Mutant 22 was caught by the old
``scan_en`` check of the reset run and survives the new one. With these tests the
mutant run catches 27 of 30 drawn mutants and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Test, or why no test at the pins can see it
   * - 10
     - ``rtl/voter_shadow.sv:103``, a shadow upset read in the cycle in which a vote
       writes its word is lost
     - Caught by the two shadow upsets in the replay run. The vote program releases a
       held FIFO load at a fixed edge, and x5 is written alone two cycles after the
       last bundle before it. A first upset is sent at six successive offsets around
       that vote, a second upset of another bit of the same word follows while the next
       load is held, and a rollback without majority scrubs it. The group stops exactly
       when the first upset survived. The PC word, written by every bundle, is the
       reference, and both words must stop at the same offsets.
   * - 16
     - ``rtl/mem_port_store_choice.sv:36``, ``parity_ok[2]`` stuck at 0
     - Caught by the store choice in the inject run. In triple mode ``u_cpu1`` is
       excluded while the first store is held on the bus, and the queued second store
       is upset in ``u_cpu0``'s head. It must leave once, with its data from
       ``u_cpu2``'s head, and the group must not stop.
   * - 6
     - ``rtl/mode_ctrl.sv:279``, ``sweep_trusted[0]`` inverted when the group stops
       during a drain
     - Equivalent. The core reads ``sweep_trusted`` only in a cycle in which
       ``sweep_start`` is high, and every assignment that raises ``sweep_start`` also
       writes ``sweep_trusted``. Once the group has stopped, no disagreement is
       accepted and no mode change is started, so no sweep starts before the next reset,
       which clears the bit.
   * - 18
     - ``rtl/mem_port_replay.sv:39``, ``age`` not reset
     - Equivalent. ``age`` is read only through ``ready``, which matters only while a
       kept read is valid. Reset clears the kept read, and the fill that makes a kept
       read valid clears ``age`` on the same edge.
   * - 22
     - ``rtl/pad_in.sv:11``, ``scan_en`` stuck at 0 at its pad
     - Not visible under the specification. In the RTL ``scan_en`` reaches only the
       clock gates' test enable, which acts only while ``scan_en`` is high, and no
       output is specified then. The scan chains that ``scan_en`` drives exist only in
       the netlist after layout, where the scan flush shifts all eight.
   * - 103
     - ``rtl/cpu.sv:414``, bit 21 of the default CSR value in ``u_cpu2``
     - Equivalent. The default is taken only for a CSR that the interface chapter does
       not list, which stops the core in W without a register write or a bundle. The
       value can reach the next instruction only by forwarding, and that instruction
       is cancelled when the core stops. A stopped core leaves that state only by
       reset, a restart or a state load, each of which sets its PC anew. The gpio run
       reads ``cycleh`` and an unknown CSR on each core, ``u_cpu2`` included, and
       checks the stop and that nothing after it is stored.

Engineering change 2
--------------------

Engineering change 2 (release 2.1) added IRQ bit 4, watchdog expired, and its test is part of
the bench. The test ``wdog_irq`` shares the gpio line (``+test=gpio,wdog_irq +case=gpio``), so
the bench keeps twelve runs. The two watchdog expiries of the gpio test (WDOG 400 during a held
fill and 300 after the cores stop) set IRQ bit 4, which the run expects and clears. No other
line lets the watchdog expire. Release 2.1 ran this bench as a patch of release 2.0's, and
releases 2.0 and 2.1 are rebuilt with their own benches by ``make signoff`` in a clean
checkout of commit 1543087.

The test ``wdog_irq`` sets WDOG to 100 and runs the program ``walk``. Its parts are chosen with
``+wdog_parts`` (all four by default):

==== ========================================================================================
Part Checks
==== ========================================================================================
1    ``fault_irq`` rises exactly one ``clk`` edge after ``wdog`` while the cores wait on a
     held fill; IRQ reads 0x10 and STATUS.13 is set; bit 4 stays set after ``wdog`` falls
     and a write of 1 clears it; a clear while ``wdog`` stays high holds
2    with bits 0 and 1 set by an injection and an override, writes of 0, of 0xFFFFFFEE and of
     0x10 leave exactly the bits that they do not clear
3    the clear's frame is stepped in single cycles from three cycles before to three after
     the set, with the write's latency measured from a clear of bit 4; from the set's own
     cycle on the bit stays set, later clears take it and ``fault_irq`` falls at the
     computed edge
4    ``rst_n`` asserted in a held fill with ``wdog`` high and bit 4 set, and again in bus
     traffic; ``fault_irq`` is low in reset, and a frame in the first cycle after the
     reset reads IRQ 0, ID 0x4B4D0201 and WDOG 0
==== ========================================================================================

The test fails on release 2.0's RTL with 17 errors, and each part alone fails there too. The
part 3 relies on ``wdog`` rising at the same edge after each reset, which it checks in every
attempt, and only its attempt at the set's own cycle tells a set that wins from a clear that
wins. The run record "Engineering change 2" gives the runs and the hand-made mutants of the
lines that the change added.
