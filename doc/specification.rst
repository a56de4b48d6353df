Kunming-MCU specification
=========================

Kunming-MCU is a radiation-tolerant controller with three RV32E cores (``u_cpu0``,
``u_cpu1``, ``u_cpu2``). The cores run independently, as a lockstep pair beside an
independent third core, or triple-voted, and the chip moves between these modes at
run time. It is built in IHP SG13G2 for 120 MHz at the slow corner (1.08 V, 125 °C)
and signed off flat as one level, ``kunming``, with 12 SRAM macros inside a ring of
72 pads.

The mode tiers, the threshold window and the checkpoint scheme follow "Adaptive
Switching Redundant-Mode Multi-Core System for Photovoltaic Power Generation",
sections 3.2 to 4.1. Its software-controlled switching, DMA checkpoint backup and FPGA
parts are not used. What is seen at the pins and in the SPI registers is specified in
the chapter Kunming-MCU interface, and the signals between the units in the chapter
Unit interfaces. This chapter does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 50 12

   * - Module
     - Instances
     - Contents
     - Cells
   * - ``cpu``
     - ``u_cpu0``, ``u_cpu1``, ``u_cpu2``
     - pipeline, register file, I-cache and D-cache control, store queue with parity,
       retire register
     - 8,700 each
   * - ``voter``
     - ``u_voter``
     - voter input registers, compare and majority, verdicts, shadow state with SECDED,
       shared cycle counter
     - 3,600
   * - ``mode_ctrl``
     - ``u_mode``
     - checkpoint and recovery sequences, group hits
     - 500
   * - ``fault_monitor``
     - ``u_monitor``
     - event counter, window, thresholds, disagreement counter of each core, watchdog
     - 500
   * - ``mem_port``
     - ``u_mem``
     - arbitration, request vote, store choice, bus sequencer, uncached replay, GPIO
     - 1,900
   * - ``spi_regs``
     - ``u_spi``
     - SPI slave, register file, crossing into ``clk``, metal revision
     - 800
   * - ``clock_reset``
     - ``u_clkrst``
     - reset synchronizer, ``mem_clk`` phase and forwarded clock, test clock mux
     - 200

SRAMs, clock gates, synchronizers, clock muxes and pad cells sit behind the wrappers
``sram_512x32``, ``sram_64x64``, ``clock_gate``, ``sync_2ff``, ``clock_mux`` and the
``pad_*`` modules. Synthesis keeps the three ``cpu`` instances apart. No register is
merged across cores or removed because it equals another, since that would remove the
redundancy that the modes rely on.

Core
----

Each core is an in-order four-stage RV32E pipeline that retires at most one
instruction a cycle. Every SRAM output is registered before any logic, because the
macros leave too little of the period after their clock-to-output time (see Timing
budgets).

===== ==========================================================================
Stage Work
===== ==========================================================================
F     The I-cache data and tag macros read the address that the next-PC logic
      presented before the edge. Their outputs are registered at the end of F.
D     I-cache tag compare and group hit, decode, register read, forwarding,
      branch target, and the load or store address add, which drives the D-cache
      macros' address pins.
E     ALU, branch resolution with redirect, D-cache data and tag read, registered
      at the end of E.
W     D-cache tag compare and group hit, load alignment, register write, store-hit
      write request registered (the macros are written in the next cycle), store
      entered into the store queue, retire register loaded.
===== ==========================================================================

Three interlocks hold an instruction in D. Interlocks 1 and 2 hold it for one cycle, and
interlock 3 until the store's write cycle has passed:

1. A load or store waits while its base register is the destination of the
   instruction in E, because the address add in D cannot take a result from E.
2. Any instruction waits while one of its operands is the destination of a load in E.
   It then takes the value forwarded from W.
3. A load or store waits while a store is in E, in W, or in the write cycle after W.
   The D-cache macros have one port, and a store hit writes them at the end of that
   write cycle, so this keeps the write and a later read off the same edge and makes
   the later access see the new data.

The group hits cross the chip twice in one cycle, from a core's tag compare to the
group logic beside the voter and back into every member. They therefore reach only the
registers that record an instruction's completion and the registered miss flags,
never a macro pin, the next-PC logic or a stall. This is why the store-hit write waits
for the cycle after W. A member can decode a different instruction from a line that
misses in it alone and stall differently for that cycle, but the registered squash in
the next cycle discards the same instructions in every member, and no instruction
changes architectural state before it completes W.

The stalls depend only on the instruction stream, so lockstep members take them in the
same cycles. A taken branch costs two cycles. The instruction set, the CSR reads and
the reset state are given in the interface chapter, section Instruction set.

Caches
------

Each core has a 2 KB I-cache and a 2 KB D-cache, both direct-mapped with 16-byte lines
(128 lines). Data sit in one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macro addressed by
address bits 10 to 2. Tags sit in one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macro, two
lines a word. Each 32-bit half holds the tag (address bits 31 to 11), a valid bit and a
trusted bit, and is written alone through its bit mask.

The D-cache is write-through without write allocation. A store is written into the
data macro in the cycle after W when the group hit was set in W. Otherwise a valid line of the same tag is
invalidated in that core's own tag macro, whatever its trusted bit. A load miss squashes
the load and every younger instruction, requests the line, and fetch restarts at the
load once the fill has been written. A core's read waits until its own store queue is
empty, so a miss or an uncached load sees the core's earlier stores.

The trusted bit records the mode a line was written in. A fill or a store in a lockstep
mode sets it, and one in independent mode clears it. In independent mode a valid line
hits. In a lockstep mode a line hits only if it is valid and trusted, so a mode change
invalidates independent lines lazily and never flushes (reference document, section
3.4). Each sweep below walks the 64 words of the tag macros, one word a cycle.

============================== ======================= ========================
Event                          Sweep                   Macros
============================== ======================= ========================
every reset (``rst_n``)        valid bits, 64 cycles,  I-cache and D-cache tags
                               before the first fetch
core leaves a group            trusted bits            I-cache and D-cache tags
rollback or resync of a core   valid bits              I-cache and D-cache tags
FENCE.I                        valid bits              I-cache tags
============================== ======================= ========================

The reset sweep is needed because the tag macros keep their contents over a reset. A
store hit written into the D-cache just before a reset leaves a line whose store was
lost with the queue. The sweep on leaving a group is needed because memory can change
under a core's trusted lines while it runs alone. The caches are not coherent between
cores, so data shared between independent cores must lie in an uncached region.

Redundancy modes
----------------

============= ============================================ ==================
Mode          Groups                                       Retired per cycle
============= ============================================ ==================
independent   none, the shadow state follows ``u_cpu0``    3
dual          ``u_cpu0`` and ``u_cpu1``, ``u_cpu2`` alone  2
triple        all three                                    1
============= ============================================ ==================

These are the high-performance, balanced and high-reliability modes of the reference
document (section 4). The leader of a group is ``u_cpu0``. A lockstep group keeps its
members cycle-exact by these rules:

1. Members receive identical inputs in the same cycle: fills, uncached read data,
   stalls, verdicts and mode controls.
2. An access hits only if it hits in every active member. Each member's hit flag goes
   to ``u_mode`` and the group hit returns to every member in the same cycle, so a miss
   in any member is filled in all of them from one bus transaction.
3. The memory port takes the group's read request as the bitwise majority of the
   active members (triple) or requires the two to agree (dual). A request that differs
   is a disagreement like a retire mismatch.
4. A store leaves the chip only after its retire bundle was voted. In triple mode the
   store sent is the majority of the active members' queue heads. In dual mode it is the
   head whose parity checks. Two heads that both check yet differ, and two heads that
   both fail their parity, stop the group as uncorrectable.
5. In a lockstep mode every member reads the leader's ``mhartid``, and ``cycle`` comes
   from the one counter in ``u_voter``, so members never read different values.

Voter and checker
-----------------

Each core loads a 104-bit retire bundle when an instruction completes W. Its fields are
listed in the chapter Unit interfaces, section Retire bundle. The bundle passes four
register edges.

==== ================================================= ==================
Edge Register                                          Place
==== ================================================= ==================
0    retire register                                   each core, at its
                                                       inner edge
1    voter input register, one for each core           ``u_voter``
2    verdict and voted-bundle registers, after the     ``u_voter``
     one-cycle compare and majority
3    verdict register in each core, shadow-state write cores, ``u_voter``
==== ================================================= ==================

The path takes three of the four cycles that the requirements allow, and the fourth is
kept for a pipeline register on the longest route. Verdicts release store-queue entries
in order. In independent mode the same pipeline runs and every bundle is accepted. In
dual mode the bundles of ``u_cpu2`` are accepted alone.

The shadow state (PC and x1 to x15) is one copy, written at every accepted bundle, so
every voted instruction boundary is a restore point. Each of its 16 words carries a
SECDED code of 7 check bits (39-bit codewords). Before a join, rollback or resync loads
it, ``u_voter`` scrubs the 16 words through one corrector in 16 cycles. A double error
stops the group as uncorrectable.

After a disagreement that leads to a rollback, the voter accepts no later bundle of the
group, writes nothing to the shadow state and releases no store until ``u_mode``
restarts the group. Without this, bundles already in the voter's registers behind the
failed one would still be voted and the rollback would resume after the failed
instruction.

Checkpoint, join and release
----------------------------

A checkpoint is a cycle in which every core has stopped fetching, every pipeline is
empty, no read is outstanding, every retired bundle has been voted and every store
queue is empty. The shadow state then equals the group's state and nothing of the old
mode is in flight. ``u_mode`` reaches a checkpoint by holding fetch on all three cores
and waiting. The sequence is:

1. Hold fetch on all cores and wait for every core idle, the voter empty and the
   memory port idle.
2. Apply the new mode and membership.
3. Start the tag sweeps (trusted bits of leaving cores, valid bits of recovered
   cores) and the shadow scrub.
4. Load PC and x1 to x15 from the shadow state into every member of the new mode in one
   cycle over the resync bus. A core that leaves a group, other than ``u_cpu0``,
   restarts at the release vector with its registers as they were.
5. Release all cores in the same cycle.

A disagreement during the wait cancels a pending mode change, and ``u_mode`` waits
for the change again after the recovery. This matches the checkpoint loading of the
reference document (sections 3.3 and 4.1.2), with the backup register replaced by the
voted shadow state.

Recovery
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - triple, one core disagrees
     - The majority bundle is accepted and written to the shadow state. The minority
       core leaves the active set, its pipeline and its whole store queue are
       discarded, and ``u_mode`` takes a checkpoint at once, at which the core rejoins
       by loading the shadow state.
   * - triple without majority
     - All three roll back to the shadow state.
   * - dual mismatch
     - Both members discard their pipelines and unvoted queue entries and load the
       shadow state. Voted entries still leave the chip before the restart.
   * - request disagreement
     - As a retire disagreement of the same cores.
   * - store-queue pointer parity error of a lockstep member
     - A disagreement of that core: exclusion in triple, rollback in dual. The core's
       whole queue is emptied, and the other members' voted stores drain before the
       restart.
   * - store-queue pointer parity error of a core that runs alone
     - The core stops as at an illegal instruction, empties its whole queue and sweeps
       its tag valid bits. Its queued stores are lost, since no other core holds them. It
       is idle once the sweep ends, and it restarts from the shadow state when a later
       mode makes it a group member.
   * - double error in the shadow state, two good but differing dual queue heads, or two
       dual queue heads that both fail their parity
     - The group stops and IRQ.uncorrectable is set until reset.
   * - any rollback or resync
     - The affected cores sweep their tag valid bits, because a store may have written
       a wrong value into the D-cache before the vote.

The minority core's voted queue entries are discarded together with the unvoted ones.
The store choice no longer reads an excluded core, so entries left there would never
leave and the checkpoint would wait for them forever.

Uncached read replay
--------------------

A rollback makes the group execute again the uncached loads after the restore point,
and a device with read side effects must not be read twice. The memory port keeps the
group's last uncached read (address and data), as the read-write buffer of the
reference document does (section 4.1.3), and returns it instead of a bus read to the
first load of the same address after a rollback. These rules bound the life of the
kept read:

* The kept read is dropped when the bundle of its load is accepted
  (``voted_uncached``).
* From the start of a group's uncached bus read or replay until that load is accepted
  or the cores restart after a checkpoint (``reject_clear``), a group read of another
  uncached address waits (``pending`` in ``mem_port_replay``). A younger uncached load
  is then never read from the device while a rollback may still discard it or repeat
  the older one, and the kept read is still there when the older one is repeated. A
  restart ends the wait, so a load that a rollback discarded and the restarted program
  does not repeat holds nothing back, and the group's next read of another address
  replaces the kept read.
* A request is never answered from the kept read before the verdict on the load that
  made it. The acceptance arrives some cycles after the data, and a second load of the
  same address can already be asking in that window.
* Only the requester that contains ``u_cpu0`` (the group, or ``u_cpu0`` alone) uses or
  drops the kept read. ``u_cpu0`` alone cannot roll back, so it never waits, and each of
  its uncached reads replaces the kept read. The kept read survives a mode change, because a rollback can be
  followed at once by the checkpoint of a mode change that was waiting, and the first
  load after that checkpoint is then the repeated one.

Fault-rate monitor
------------------

The monitor counts events over a window of WINDOW + 1 core cycles. An event is a
voter or request disagreement, counted once, or a rising edge of ``upset_in`` after its
synchronizer. At the end of each window the count is compared with the three
thresholds, which play the roles of the tiers of the reference document (section
3.2). The request and its conditions are given in the interface chapter, section
Registers. The monitor also drives ``wdog``, which rises when no bundle has been
accepted for WDOG cycles.

Beside the window count the monitor keeps a 16-bit disagreement counter for each core,
read as DISAGREE0 to DISAGREE2, which saturates at 65,535. A counter takes a disagreement
one cycle after ``u_mode`` reports it on ``disagree_event``, from a registered copy of the
event and its cores (``disagree_seen``). A write to DISAGREEn clears the counter of core n
through ``disagree_clear[n]``, and a disagreement of that core taken in the same cycle is
counted after the clear, so the counter reads 1. The other counters are not touched.

SPI port
--------

The SPI slave (mode 0) shifts on ``spi_sck`` and holds its registers in the ``clk``
domain. A write is handed to ``clk`` after the 40th rising edge by a request toggle
with the address and data held beside it. A read sends its request during the
turnaround byte and takes the value back through a snapshot register. At 15 MHz the
turnaround byte lasts 8 × 66.667 = 533 ns, against about 3 cycles for the toggle
synchronizer, 1 for the register read and 2 more for the snapshot to settle (about
50 ns). The frame logic (bit counter and command) is reset while ``rst_n`` is low,
while ``spi_cs_n`` is high, and after a reset until ``spi_cs_n`` has been seen high.
For the last, ``u_clkrst`` takes ``spi_cs_n`` through a two-stage synchronizer on
``clk`` (``u_select_sync``, reset by ``rst_n`` to low) and sets ``frame_allowed`` at the
first edge at which it reads high.
``frame_allowed`` is cleared with the core reset and gates the frame reset's release.
A frame whose ``spi_cs_n`` fell before the chip saw it high after the reset therefore
stays in reset whole, and ``rst_n`` alone never releases the frame logic. The toggles
and the held address and data are reset by ``rst_n`` only, so a frame that ends soon
after its last bit still makes exactly one access.

The disagreement counters are held in ``u_monitor``. ``u_spi`` decodes a write to
DISAGREEn into ``disagree_clear[n]``, which is high for one cycle, the cycle in which any
other register write from the port would take effect. The clear adds no register.

The metal revision in bits 3 to 0 of ID (interface chapter, section Registers) comes from
``u_spi.u_metal_revision``. Each bit b has a tie-low cell ``u_bit<b>_lo`` and a tie-high
cell ``u_bit<b>_hi``. The bit's net, ``bit_net[b]``, is on ``u_bit<b>_lo`` at release 2.0
and reaches the read multiplexer as an ordinary net, while the output of ``u_bit<b>_hi``
(``open_net[b]``) has no load. A metal-only change swaps the two nets, so that ``bit_net[b]``
is on ``u_bit<b>_hi`` and ``open_net[b]`` on ``u_bit<b>_lo``, and both cells keep an output on
a net, because a netlist writer drops a cell whose pins are all open. Release 2.1 has bit 0
swapped so.
Synthesis must keep all eight cells and must not fold the tie values into the read logic,
because a folded constant would read the same whatever the wiring. The layout places each
pair abutting in one row inside the SPI registers' guide and fixes it before global
placement, and no tie-fanout repair may split or replace the cells.

Memory port and bus
-------------------

``u_mem`` serves six caches and three store queues round robin, a lockstep group
counting as one requester. It votes a group's read requests over the active members,
chooses the store to send from the queue heads, runs the bus, delivers each fill to
every active member in the same cycle, keeps the uncached read for replay and holds
the GPIO registers.

The bus is 8-bit multiplexed SDR on ``mem_clk``, which is ``clk`` divided by 3 (high
for one ``clk`` cycle in three) and forwarded. A line read takes 4 address cycles, 1
turnaround cycle and 16 data cycles, which is 21 bus cycles or 63 core cycles without
wait states. The cycle-level protocol is in the interface chapter, section Memory bus.
Outputs change at the falling edge of ``mem_clk``, and read data is sampled at the next
rising edge, three ``clk`` cycles after the edge that launched it.

Clocks
------

===================== ============================ ========= =====
Clock                 Source                       Period    Mode
===================== ============================ ========= =====
``clk``               pad ``clk``                  8.333 ns  func
``mem_clk``           generated from ``clk``,      25 ns     func
                      forwarded on pad ``mem_clk``
``spi_sck``           pad ``spi_sck``              66.667 ns func
``clk``               pad ``clk``                  40 ns     shift
===================== ============================ ========= =====

Every register is on ``clk`` except the SPI shift register and frame logic on
``spi_sck``. The memory output registers are clocked through a clock gate that passes
only the ``clk`` edge at which ``mem_clk`` falls. Setup uncertainty is 0.25 ns and hold
uncertainty 50 ps on every clock, with 5% on-chip variation.

The ``clk`` tree is built from one root at the junction of the central channel and the
northern gap and balanced across the three core regions and the channel. The voter
pipeline crosses between regions at every edge, so skew between regions counts in
every one of its paths. The memory output registers sit between the two south tag pairs,
in the memory port's guide next to their pads on the south edge. The forwarded clock
register sits about 600 µm north of them, in the clock and reset logic's guide at the top of
the memory port's guide. The skew between them counts in the output window at the pins. The
delay chain at the end of each output path takes it up, because the layout sizes each chain
after the clock tree and again after routing until its output lies in the middle of the
window (chapter Floorplan, section Clock tree).

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
``clk``. Each reset acts as follows when it occurs alone.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` low (``clk`` domain)
     - Every ``clk`` register is reset. ``mem_clk`` stays low, both chip selects are
       high, ``mem_ad`` is released and the GPIO pins are inputs. Store-queue contents
       are lost. The SPI frame logic, toggles and held data are reset as well. After
       the release each core sweeps its tag valid bits (64 cycles) and then fetches
       from 0x0000_0000.
   * - ``spi_cs_n`` high (SPI frame logic)
     - The frame logic is reset and a frame in progress is aborted. A write before its
       40th rising edge is not performed. The toggles, the held address and data and
       every ``clk`` register keep their values. After ``rst_n`` the frame logic also
       stays in reset until ``spi_cs_n`` has been seen high at a ``clk`` edge, so a
       frame started while ``rst_n`` was low is ignored whole.

No port accepts a transfer while the logic behind it is in reset. The memory port
starts no transaction and the SPI port ignores a frame started while ``rst_n`` is low.
An SPI frame may begin in the first cycle after the reset ends. The memory port accepts
a request from that cycle on, but the cores make their first request only after the
64-cycle sweep.

Test
----

Full scan uses eight chains: two in each core region and two in the rest. Scan inputs
are ``gpio[7:0]`` and scan outputs ``gpio[15:8]``, controlled by ``scan_en`` and
``test_mode``. Shift runs at 25 MHz. In test mode the SPI domain is clocked from
``clk`` through ``clock_mux``, and the SRAM test ports stay idle. The two flops of the
reset synchronizer stay out of the chains: with ``rst_n`` held high they keep the logic
out of reset while the chains shift, and the tester resets the chip through ``rst_n``
and the synchronizer as in use. Every other flop is a scan flop. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, and their
test enable is ``scan_en``.

The spare flip-flops of the clusters (section Floorplan) are scan flops with asynchronous
reset, stitched into the chains of their region: a core's spares into its core's two
chains, the others into the two chains of the rest. Each is clocked from a leaf of the
``clk`` tree, reset by its unit's reset and holds its own value in functional mode, so a
later change that uses one rewires only its D, Q and reset and adds no sink to the tree.

In the application ``scan_en`` and ``test_mode`` are held low. Raising ``scan_en`` while
``test_mode`` is low is not a mode of operation. Every scan flop then takes its scan
input and every clock gate passes every edge, so the state shifts along the chains. The
registers, SPI registers included, the store queues, the shadow state and the cache
contents become undefined. The bus and GPIO outputs may change at any ``clk`` edge, and
the bus may carry transactions that no program made, stores included, so the external
memory and devices can be written. No output is specified while ``scan_en`` is high.

The damage ends at the next reset. While ``rst_n`` is low the reset holds as in use,
whatever ``scan_en`` is: both chip selects are high and ``mem_ale`` is low. A reset
released with ``scan_en`` low returns the chip to its reset state. The SPI registers read
their reset values, the tag sweep clears the caches before the first fetch, and the first
transaction is the fetch of the line at 0x0000_0000. From then on the chip runs as after
any reset, provided the program and data in external memory are intact.

Size
----

========================== ======================== ======================
Item                       Derivation               Result
========================== ======================== ======================
cores                      3 × 8,700                26,100 cells
uncore                     3,600 + 500 + 500 +      7,500 cells
                           1,900 + 800 + 200
total                      26,100 + 7,500           about 33,500 cells
cell area (estimate)       33,500 × 18.5 µm²        0.62 mm²
========================== ======================== ======================

The total contains about 600 delay cells for hold at the SRAM inputs. The store-queue
depth ``SQ_DEPTH`` (2 to 8, planned 4) moves the count by about 600 cells an entry over
the three cores by this estimate, one 69-bit entry with its write and read multiplexers
in each. The first synthesis measured about 1,100 cells an entry and 36,775 logic cells
at four entries, so the depth is 2, which gives 34,522 (run record "Cell count and store-queue depth"). The
count thus ranges from about 32,300 cells at depth 2 to 35,900 at depth 8. After the
first synthesis the depth is set within its range to come nearest to 33,500. The
average of 18.5 µm² a cell is an estimate. For scale, the scan flop
``sg13g2_sdfrbp_1`` is 68.9 µm².

Spare cells are reported apart from the logic cells and are left out of the comparison
with the estimate.

Macro area, from the LEF outlines:

==================================== ================== =========== ===== =========
Macro                                Outline            Area        Count Total
==================================== ================== =========== ===== =========
``RM_IHPSG13_1P_512x32_c2_bm_bist``  416.64 × 191.34 µm 79,720 µm²  6     0.478 mm²
``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 × 64.36 µm  50,489 µm²  6     0.303 mm²
total                                                               12    0.781 mm²
==================================== ================== =========== ===== =========

Floorplan
---------

Core and die
~~~~~~~~~~~~

Utilization of 50% at RTL freeze sets the core area (``core_utilization``). The core side is the
square root of the synthesized cells and the macros over that target. The spare clusters are
not counted in the core's size, as at RTL freeze and as the outline goal of this
specification counts them, and are placed in the core afterwards. In release 3.3 (release run
"release-3.3") the netlist's cells take 658,927 µm² (0.659 mm²) and the macros 781,254 µm², so
the core needs √(1,440,181 µm² / 0.5) = 1,697.2 µm. This is rounded up to 449 rows of 3.78 µm, 1,697.22 µm,
and the rows hold 3,535 sites (1,696.80 µm). Each side adds 180 µm of I/O cell, 70 µm of bond
pad, 70 µm of seal ring and 24 µm for the core ring, 344 µm in all, so the die is
1,697.22 + 2 × 344 = 2,385.2 µm, and 2,390 µm square on the 10 µm grid. Utilization at the
floorplan is 0.500. The 42 spare clusters add 12,498 µm² (297.6 µm² each), and with them the
utilization is 0.504. Releases 1.0 to 2.1 sized the core in the same way and had a die of
2,390 µm square.

The south edge must also hold the two south regions, each at least 800 µm wide along its tag
pair (``south_width_at_tags``), with 70 µm between them (``tag_slot``), 1,670 µm in all. The
floorplan takes the larger of this and the side from the area, so here the area sets the core.

The floorplan check (``make check-floorplan``) holds ``core_utilization`` to 0.50 and the
synthesized cells and the macros over the core to 0.490 to 0.501, and reports the quotient with
the spares as well. It also holds the
layout's utilization, which counts the scan flops, the clock tree and the repair cells as well,
to at most the placement density of 0.62 (``place_density``). In release 3.3's release run
"release-3.3", the floorplan's utilization is 0.500 (0.504 with the spares) and the
placed layout's 0.564, as in releases 3.1 and 3.2. Release 3.0's compact die (65% utilization,
2,190 µm square) is rebuilt from commit fbd42dc.

The pad ring has release 2.1's 18 pads a side, in the same order and with the same corner
cells. A side needs 18 × 80 µm plus two 180 µm corners, 1,800 µm, which fits within the
2,110 µm between the bond pad rows. The bond pads stand 96.00 µm apart, and the chapter Pad
list gives every pad centre.

Macro pairs
~~~~~~~~~~~

The SRAMs are placed unrotated or mirrored about the x axis (R0, MX), so their Metal4 supply
pins stay vertical and the Metal5 straps cross them. The two macros of a pair face each other
pin edge to pin edge across a 50 µm channel that holds their address drivers and output
registers. The 64x64 tag macro has every signal pin on one long edge, so a tag pair is
784.48 µm wide and 2 × 64.36 + 50 = 178.72 µm tall. A data pair is 416.64 µm wide and
2 × 191.34 + 50 = 432.68 µm tall. Each core has one tag pair and one data pair, 0.26 mm² of
macros.

Each south core's tag pair stands in its corner of the core along the south edge, and its data
pair 30 µm above it (``macro_gap``) along the west or east edge. The north core's tag pair
stands at the north-west corner of the core and its data pair at the north-east corner. The
placement stage stops unless every macro is fixed, R0 or MX, inside the core and clear of the
others.

Regions
~~~~~~~

Coordinates below are in µm from the core's south-west corner, which lies at (346.08, 343.98)
on the die, and a box is given by its south-west and north-east corners.

=========== ============================================ ======================================
Region      Boxes                                        Macros
=========== ============================================ ======================================
``u_cpu0``  (0, 0) to (813.60, 219.24),                  tag pair from (0, 0) to
            (0, 219.24) to (723.36, 1,035.72)            (784.48, 178.72), data pair from
                                                         (0, 208.72) to (416.64, 641.40)
``u_cpu1``  (883.20, 0) to (1,696.80, 219.24),           the mirror image of those of
            (973.44, 219.24) to (1,696.80, 1,035.72)     ``u_cpu0``
``u_cpu2``  (0, 1,198.26) to (1,696.80, 1,697.22)        tag pair from (0, 1,518.50) to
                                                         (784.48, 1,697.22), data pair from
                                                         (1,280.16, 1,264.54) to
                                                         (1,696.80, 1,697.22)
=========== ============================================ ======================================

Each region is a fence for its core's cells and four SRAMs. ``u_cpu2`` takes the north band,
498.96 µm deep (``north_depth``). The south fences are 813.60 µm wide up to about 40 µm above
their tag pairs (``tag_band_margin``) and 723.36 µm wide above that. Their lower boxes leave the
tag slot between them, 69.60 µm wide, and their upper boxes the central channel, 250.08 µm wide
(``central_channel``). A gap 162.54 µm tall (``north_gap``) separates them from ``u_cpu2``.

The fences must stand at least 50 µm apart, so that one strike cannot upset two copies. On the
placed DEF of run "repair-8", ``u_cpu0`` and ``u_cpu1`` are 69.6 µm apart and each south core is
162.5 µm from ``u_cpu2``.

The voter and ``u_mode`` sit at the junction of the channel and the gap, where the three retire
buses meet. The fault monitor and the SPI registers take the gap on either side of the voter,
and the memory port the channel just above the tag pairs and the tag slot, next to the memory
bus pads on the south edge. About 7,500 uncore cells (0.14 mm², estimate) share the channel and
the gap with the bus pipeline registers.

Guides of the shared units
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every shared unit has a guide: a set of boxes that holds its cells, and the gates that drive
only that unit, while other cells may stand in it too. The voter's guide holds ``u_voter`` and
``u_mode`` and is the middle 700 µm of the gap with the top 250 µm of the channel below it. The
memory port's guide is the channel's lowest 400 µm and the tag slot. The other guides are sized
from their cells' area at the floorplan, with their spare clusters, at a density of 0.60
(``guide_density``), and placed by their unit's connections:

- The SPI registers talk to the SPI pads on the north edge (x = 568 to 856 µm on the die), to
  the monitor and to ``u_mode``. Their guide fills the gap west of the voter, from the voter's
  edge (x = 844.32 µm on the die) westwards, below the SPI pads.
- The fault monitor takes the mismatch events of the voter and ``u_mode``, ``upset_in`` from
  the east edge and its thresholds from the SPI registers, and drives ``fault_irq`` and ``wdog``
  on the north edge at x = 1,528 and 1,624 µm on the die. Its guide fills the gap east of the voter, from
  the voter's edge (x = 1,544.64 µm on the die) eastwards.
- The clock and reset logic holds the memory port's phase counter and forwarded-clock
  register, which time the bus registers, the reset synchronizer, whose output feeds the whole
  die, and the SPI clock's multiplexer, which selects the core clock in test mode. Its guide sits
  on the die's centre line at the top of the memory port's guide and is eight rows tall. Its
  cells are joined there by the leaves of their clock tree, the forwarded clock's delay cells and
  the first buffers of the reset tree, about twice their own area, so it is sized at a density
  of 0.25. It is at least as wide as a spare cluster and 10 µm, and that width, 88.80 µm, is the
  larger here.

Figures from the floorplan of run "repair-8" (cell area of each unit's cells and of the gates that
drive only it, without the spare cells, over the room that the macros leave):

============== ========== =============== ======= ==========================================
Region         Room (µm²) Cell area (µm²) Density Boxes
============== ========== =============== ======= ==========================================
``u_cpu0``     508,565    147,015         0.289   fence, south-west
``u_cpu1``     508,565    147,050         0.289   fence, south-east
``u_cpu2``     586,217    147,061         0.251   fence, north
``u_voter``    176,220    101,146         0.574   (498.24, 1,035.72) to (1,198.56, 1,198.26),
                                                  (723.36, 786.24) to (973.44, 1,035.72)
``u_spi``      51,571     29,297          0.568   (180.96, 1,035.72) to (498.24, 1,198.26)
``u_monitor``  42,052     23,671          0.563   (1,198.56, 1,035.72) to (1,457.28, 1,198.26)
``u_mem``      115,461    61,530          0.533   (723.36, 219.24) to (973.44, 619.92),
                                                  (813.60, 0) to (883.20, 219.24)
``u_clkrst``   2,685      512             0.191   (804.00, 619.92) to (892.80, 650.16)
============== ========== =============== ======= ==========================================

Each fence also holds 260,418 µm² of macros, and the guides take 387,989 µm² together. The
floorplan check holds every unit to its fence or guide: at least 99% of its cells inside, and
their span within the guide's outline and 20 µm. In run "repair-8" every unit has all its cells
inside.

A net may cross another core's region and may be buffered there, but no register of
one core or of its buses sits in another core's region. The retire register, the bus
interface registers and the register file of each core sit at its region's inner edge.
The north core's request, fill and store buses run down the central channel, where
pipeline registers may sit.

.. image:: layout_units.png
   :width: 600

The picture is of release 3.0's routed chip (run compact-8), not of this floorplan. It shows the
cells coloured by unit, the three fences, the guides of the shared units, the central channel,
the twelve SRAMs, the spare clusters (black bars) and the metal revision's tie pairs (red
outline).

Spare cells
~~~~~~~~~~~

Each unit carries clusters of spare cells for changes of the metal layers alone. A
cluster is one row segment of 22 cells, 78.72 µm long, placed FIXED before the main global
placement inside the fence of its core or the guide of its unit, and its cells join that
unit's group. The voter's guide serves ``u_voter`` and ``u_mode``, so its clusters are
named ``u_voter``. The clusters of a unit hold about 2% of its logic cells. Each shared guide
holds at least four, and ``u_clkrst`` one, which a change may supplement with the memory port's
clusters beside it (DR-34 in the chapter Design review). Cells are named
``<unit>.spare_<NN>.<key>`` (for example ``u_cpu1.spare_03.nand2_0``) and stand in the row in
the order of ``spare_cluster`` in ``flow/config.tcl``:

========= ==================== ================================================
Key       Cell                 Connection
========= ==================== ================================================
sdff_0    ``sg13g2_sdfrbpq_1`` D on its own Q, scan chain, clock, unit reset
tie_0     ``sg13g2_tielo``     the eight inputs of the two NAND and two NOR gates
nand2_0/1 ``sg13g2_nand2_1``   inputs on tie_0, output open
nor2_0/1  ``sg13g2_nor2_1``    inputs on tie_0, output open
tie_1     ``sg13g2_tielo``     the eight inputs of the gates up to tie_2
inv_0/1   ``sg13g2_inv_1``     input on tie_1, output open
aoi22     ``sg13g2_a22oi_1``   inputs on tie_1, output open
buf1      ``sg13g2_buf_1``     input on tie_1, output open
buf2      ``sg13g2_buf_2``     input on tie_1, output open
tie_2     ``sg13g2_tielo``     the eight inputs of the gates up to tie_3
aoi21     ``sg13g2_a21oi_1``   inputs on tie_2, output open
oai21     ``sg13g2_o21ai_1``   inputs on tie_2, output open
xor2      ``sg13g2_xor2_1``    inputs on tie_2, output open
tie_3     ``sg13g2_tielo``     the eight inputs of the cells after it
ao21      ``sg13g2_a21o_1``    inputs on tie_3, output open
xnor2     ``sg13g2_xnor2_1``   inputs on tie_3, output open
and2      ``sg13g2_and2_1``    inputs on tie_3, output open
diode     ``sg13g2_antennanp`` pin A on tie_3
sdff_1    ``sg13g2_sdfrbpq_1`` as sdff_0
========= ==================== ================================================

A tie holds at most eight inputs (``spare_tie_fanout``), the fanout limit of the library,
and the ties are never split by tie-fanout repair. The nets of the ties carry the tie cell's
name with the suffix ``_net``. A flip-flop holds its value in functional mode. Its CLK is on
the clock tree of ``clk``, its RESET_B on the reset net that most registers of its unit use,
and its SCD is stitched into the scan chains of its region (a core's two chains, or the two
chains of the rest).

The clusters stand where their unit's registers are. The scan swap stage runs a first global
placement without the clusters and takes the places of each unit's registers outside the SRAM
pairs' channels. k-means over these places gives as many centres as the unit has clusters, and
each cluster is put on the free place of its fence or guide nearest to its centre, never in a
channel and at least 40 µm (``spare_macro_keepout``) from every macro, because the rows beside
an SRAM hold its address drivers and output registers. The clusters are fixed there, and every
other cell is put back where it stood before that first placement. Releases 2.0 and 2.1 spread
the clusters evenly over the free places of the fence or guide by k-means, with four clusters
for ``u_clkrst``.

The floorplan check (``make check-floorplan``) holds the clusters on the placed DEF, and
``make check-floorplan-routed`` on the routed DEF as well:

* Each unit has the clusters of ``spare_clusters``, numbered from 00, with at least four in each
  shared guide and one for ``u_clkrst``. Each cluster holds every cell of ``spare_cluster`` once
  with its own cell type, so the count of each type in a unit is that type's count in a cluster
  times the unit's clusters.
* The cells of a cluster are FIXED, on one row, abutting in the order above, and wholly
  inside the fence or guide of their unit and in its group. No cell of a cluster lies in
  the fence of another core or in an SRAM pair's channel, and no cluster stands within 40 µm of
  a macro.
* Every register of a unit outside the channels and the slots stands within 200 µm
  (``spare_reach``) of one of the unit's clusters. A slot is a gap between two macros that are
  not a pair and too narrow for a cluster with its keep-out on either side: less than
  2 × 40 + 78.72 = 158.72 µm between macros side by side, or 2 × 40 + 3.78 = 83.78 µm between
  macros one above the other. Here these are the 139.36 µm between the two south tag pairs, at
  the height of either tag row, and the 30 µm between each south core's tag pair and its data
  pair. The registers in the channels and slots are listed with their distance and are not held
  to it.
* Every input of a spare gate and the diode's pin is on a tie net of its own cluster. A
  tie net holds no more pins than ``spare_tie_fanout`` and none outside the cluster, and
  every gate output has no load, whatever its inputs, so an output moved alone onto a net is
  found.
* Both flip-flops are in ``scan_chains.txt``, with D on their own Q, and their Q reaches no
  pin other than their own D, the next flop's scan input and the repair cells between them.
  Their SCE, like that of every scan flop, traces back through buffers and an even number of
  inverters to the ``scan_en`` pad. Their CLK must trace back through buffers to the ``clk``
  pad, and their RESET_B to the net that most of the unit's reset registers reach through their
  buffers. Registers whose RESET_B is tied high do not count.

The checks on the channels, the keep-out, the cluster counts, a moved output and the loads of a
flip-flop's Q were each seen failing on an edited DEF. For each unit the check also prints the
spare cells, the logic cells beside them, the farthest register outside the channels and slots
from the unit's clusters, and every register in a channel or slot with its distance. Figures
from the placed DEF of run "repair-8":

============= ======== ====== =========== ======= ========= =========== ================
Unit          Clusters Spare  Logic cells Share   Registers In channels Farthest outside
                       cells                                or slots    them
============= ======== ====== =========== ======= ========= =========== ================
``u_cpu0``    8        176    8,502       2.1%    1,653     170         165.2 µm
``u_cpu1``    8        176    8,501       2.1%    1,653     164         155.0 µm
``u_cpu2``    8        176    8,577       2.1%    1,653     132         132.3 µm
``u_voter``   5        110    4,766       2.3%    1,255     0           128.5 µm
``u_mem``     4        88     3,475       2.5%    675       57          151.2 µm
``u_monitor`` 4        88     1,513       5.8%    235       0           41.6 µm
``u_spi``     4        88     1,533       5.7%    363       0           68.0 µm
``u_clkrst``  1        22     18          --      9         0           11.3 µm
total         42       924    36,885              7,496     523
============= ======== ====== =========== ======= ========= =========== ================

The logic cells and registers of ``u_voter`` include those of ``u_mode``. The cores' registers
in the channels are mostly the SRAMs' capture registers, and the farthest of them stand 408 µm
(``u_cpu0``), 306 µm (``u_cpu1``) and 263 µm (``u_cpu2``) from a cluster. The 57 of ``u_mem``
stand in the slots between the south tag pairs, the bus output and sampling registers among
them, up to 216 µm from a cluster. By cell type:

==================== ====== ====== ====== ====== ===== ======= ===== ======== =====
Cell                 cpu0   cpu1   cpu2   voter  mem   monitor spi   clkrst   total
==================== ====== ====== ====== ====== ===== ======= ===== ======== =====
``sg13g2_sdfrbpq_1`` 16     16     16     10     8     8       8     2        84
``sg13g2_tielo``     32     32     32     20     16    16      16    4        168
``sg13g2_nand2_1``   16     16     16     10     8     8       8     2        84
``sg13g2_nor2_1``    16     16     16     10     8     8       8     2        84
``sg13g2_inv_1``     16     16     16     10     8     8       8     2        84
``sg13g2_a22oi_1``   8      8      8      5      4     4       4     1        42
``sg13g2_buf_1``     8      8      8      5      4     4       4     1        42
``sg13g2_buf_2``     8      8      8      5      4     4       4     1        42
``sg13g2_a21oi_1``   8      8      8      5      4     4       4     1        42
``sg13g2_o21ai_1``   8      8      8      5      4     4       4     1        42
``sg13g2_xor2_1``    8      8      8      5      4     4       4     1        42
``sg13g2_a21o_1``    8      8      8      5      4     4       4     1        42
``sg13g2_xnor2_1``   8      8      8      5      4     4       4     1        42
``sg13g2_and2_1``    8      8      8      5      4     4       4     1        42
``sg13g2_antennanp`` 8      8      8      5      4     4       4     1        42
total                176    176    176    110    88    88      88    22       924
==================== ====== ====== ====== ====== ===== ======= ===== ======== =====

A metal-only change keeps every cell where it stands, fill included. Its patch is mapped
onto the cell types of the clusters, and each new gate is bound to an unused spare of its
type in its own unit, a core's gate only to that core's spares. Only the changed nets are
routed, and an antenna fault of such a net is mended by a change of layer or by the
cluster's diode. A spare flip-flop is rewired at D, Q and RESET_B only, since its clock
pin is already a sink of the tree and its scan pins are on a chain. The binding of a change
(``eco/<name>/binding.csv``) lists every pin that it moves, and the floorplan check, given
the binding, holds every other spare to the rules of an unused one. Such a change cannot
add more gates of a type than the unit's unused spares of that type, cannot add a clock
gate, a delay cell, a cell of higher drive than ``sg13g2_buf_2`` or a register outside the
clusters, and cannot move logic between units. A change that needs any of these is made as
a new base.

Two checks judge whether the clusters can take a change. A trial binding of change 2's logic
onto the ``u_spi`` clusters, with the layout unchanged (``make spare-trial``), bound all 10 of
its gates and flip-flops on the placed DEF of run "repair-8". On the routed chip the router judges
every pin of the spares and the revision ties with every other wire held as an obstruction
(``make spare-access``), and its report lists the pins that it cannot reach. On release 2.0 it
found 63 of 2,843 unreachable, ``u_spi.spare_02.and2/X`` among them.

Metal revision
~~~~~~~~~~~~~~

The four bits of the metal revision (bits 3 to 0 of ID) each have a tie-low and a tie-high
cell, ``u_spi.u_metal_revision.u_bit<b>_lo`` and ``u_bit<b>_hi``, placed FIXED and
abutting in one row inside the ``u_spi`` guide before global placement. The bit's net
``u_spi.u_metal_revision.bit_net[b]`` ends on one of them and the other's output is open,
so a change of Metal1 or Metal2 alone can move the net to the other cell and step the bit.
``scripts/metal_revision.py`` checks on the routed DEF, and on its netlist when given, that
every bit's net is on exactly one cell of its pair and on no other driver, that the pair
abuts in the guide, that the partner's output has no load and that the net reaches a logic
input, and that the open cell's output is on a net of its own. With ``--expect`` it also
fails when the pairs give another revision. It fails on a DEF or netlist that it cannot read
or parse.

The four pairs stand in adjacent rows in the middle of the ``u_spi`` guide, at x = 335.52 µm
(681.60 µm on the die) and y = 1,107.54 to 1,118.88 µm in run "repair-8". The chip is drawn at
revision 1, with bit 0's net on its tie-high cell, and reads ID 0x4B4D0201, so the revision
check expects revision 1. Release 2.0 reads revision 0, and releases 2.1 and 3.0 revision 1.
Later metal-only changes of release 3.0 step the revision with bit 3 set, the first reading
0x4B4D0209, while those of release 2.1 count on from 2. The unit picture marks the clusters in
black and the revision pairs with a red outline.

Bus routes
~~~~~~~~~~

Each bus between the units is one stage from register to register, except the group hits,
which are combinational. Each core's end of a bus sits at the inner edge of its region, and
the shared end sits at the junction or in the channel.

============ ======================= ==========================================================
Bus          Width a core            Route as planned
============ ======================= ==========================================================
retire       104                     from the retire register of each core to its voter input
                                     register at the junction, the south cores' buses from the
                                     sides of the channel and the north core's across the
                                     northern gap
verdict      3                       from the verdict registers of ``u_voter`` back to the
                                     verdict register in each core, over the same distance
shadow write 68, shared              inside ``u_voter``, from the voted-bundle registers to the
                                     16 shadow words
resync       512 and ``load_state``  from the shadow words and ``u_mode`` at the junction to
                                     each core's register file and PC
request      35                      from each core to ``u_mem`` in the channel above the tag
                                     pairs, the north core's down the length of the channel
store        69 and the head valid   the same way as the request
fill         36, data shared         from the fill registers of ``u_mem`` straight to the SRAM
                                     write pins of each core, the north core's up the channel
group hit    2 out, 2 back           from each core's tag compare to ``u_mode`` at the junction
                                     and back to the completion registers of the other members
                                     within the same cycle
============ ======================= ==========================================================

A bus wire may cross another core's region and may be buffered there, but no register of
a core's bus stands in another core's region. Over another core's SRAMs a wire runs on
Metal5, the only signal layer that the macros leave free. The voter path keeps to the
register edges of the section Voter and checker, counted from the retire register to the
verdict register in every core and to the shadow write. The chapter Bus plan lists every
stage of the routed chip with its registers, wire by layer and slack at the slow and fast
corners, and checks these rules.

Pad edges
~~~~~~~~~

The south edge carries the memory bus in the order inherited from the single-core part
and one I/O supply pair and one core supply pair. The other signals sit on the edge
nearest their logic. Every edge keeps the order of release 2.1, and the full list is in the
chapter Pad list.

Clock tree
~~~~~~~~~~

One tree carries ``clk`` to about 7,400 registers and the 12 SRAMs. Each clock gate has its own
subtree below it, and every buffer of the tree and every gate is placed at the middle of the
loads that it drives, so that no leaf drives a long wire. A clock cell whose loads all belong to
one unit's group joins that group, and leaves any other, so that the legalizer keeps it among
its loads. On release 3.0's compact die a subtree root of ``u_cpu2`` that the tree builder had
put down in the memory port's guide joined that guide and was held there, 600 µm from its loads,
and two gated branches of ``u_cpu2`` came 1.0 and 1.3 ns late at the slow corner (run record
"Compact die").

The rows of the gaps between the regions are full of the shared units' logic, so a buffer whose
loads lie there is placed just inside the nearest region, up to 80 µm away. A leaf that still
stands more than 40 µm from one of its registers is made a ``sg13g2_buf_8``. A clock inverter or
buffer of drive 1 or 2 whose loads then span more than 300 µm (width and height of their box
added) is given drive 4, since the timing repair judges such a wire too short to buffer. Each
SRAM clock pin has its own buffer 4 µm outside the macro's halo on the edge that holds the pin.
The tree is balanced to within the skew that the timing repair allows, and a report of the
layout flow gives latency, skew and clock-pin slew for each gate's subtree and for the free
registers at the slow, typical and fast corners.

Three groups of registers are clocked or launched apart on purpose, for timing at the pins:

* the ``mem_clk`` register, behind three delay cells, which set the output window of the memory
  bus against the bus registers behind the launch gate;
* the sampling registers of ``mem_ad`` and ``mem_wait``, behind three delay cells and a buffer
  (section Ports of the chapter Timing budgets);
* the release registers of ``mem_ad``, whose outputs pass a delay chain of about 1.7 ns.

Every output path of the memory bus ends in a delay chain and a buffer next to its register.
After the clock tree, and again after routing, each chain is lengthened or shortened by one
delay cell at a time until its output lies within 0.06 ns of the middle of the window at the
worse corner.

Power grid
~~~~~~~~~~

The core ring and the straps are on TopMetal1 and TopMetal2, which carry nothing else.
The ring's TopMetal1 lines are 8 µm wide with 3 µm between them. Its TopMetal2 lines are 7 µm
wide with 5 µm between them, because the kit recommends 5 µm beside a TopMetal2 line wider than
5 µm over a run of more than 50 µm (rule TM2.bR). Both rings start 4 µm from the core and take
23 µm, within the 24 µm that the die allows for them. The straps are 6 µm wide at a 60 µm pitch.
Standard-cell rails are on Metal1. Metal5 straps over the SRAMs cross their vertical Metal4
supply pins and climb to TopMetal1, and signals use the rest of Metal5 there. Eight core supply
pairs feed the ring (one south, two west, three north, two east), and six I/O supply pairs feed
the pad ring.

Static IR drop is at most 3% on each core rail, 36 mV at the nominal 1.2 V, and the sign-off's
static IR drop analysis gives the figure of each run. The chip is signed off flat, so this
limit is not shared with another level.

Timing budgets
--------------

The figures below come from the slow-corner Liberty of the kit (1.08 V, 125 °C).
Figures marked as estimates rest on placement assumptions and are checked by the
placed and routed timing.

SRAM outputs
~~~~~~~~~~~~

==================================================== ============ ============
Item                                                 512x32       64x64
==================================================== ============ ============
clock to DOUT, clock slew 0.19 ns, 5 fF              6.45 ns      5.23 ns
with 5% late derate                                  6.77 ns      5.49 ns
setup uncertainty                                    0.25 ns      0.25 ns
scan flop setup (``sg13g2_sdfrbp_1``)                0.35 ns      0.35 ns
clock derate on capture (estimate)                   0.15 ns      0.15 ns
margin in 8.333 ns                                   0.81 ns      2.09 ns
==================================================== ============ ============

The 0.8 ns left after the data macro covers only a short wire, so each DOUT pin drives
its capture register directly and the SRAM clocks are not gated.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the macros require 0.94 to 1.02 ns of hold at the 512x32 address,
data and mask pins and 1.08 to 1.11 ns at the 64x64 data and mask pins, for clock slews
of 0.1 to 0.2 ns. A launching flop gives about 0.35 ns of clock to output there, so an
input driven straight from a register needs about 0.7 ns more, about one
``sg13g2_dlygate4sd3_1`` (0.54 to 0.66 ns). This is counted as about 600 cells in the
budget (estimate) and repaired at the SRAM inputs.

Voter path
~~~~~~~~~~

The longest retire route runs about 1 mm, from the far corner of a south region to the
voter at the junction (estimate). A buffered 1 mm route and the input register take a
few nanoseconds of the 8.333 ns between edges 0 and 1. The compare and majority of 104
bits between edges 1 and 2 is an XOR, a reduction of seven levels and a select. The
verdict fans back out over the same distance between edges 2 and 3, where the shadow
write also passes the SECDED encoder. The path takes three cycles and the fourth is in
reserve.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Ports
     - Requirement and constraint
     - Margin (estimate)
   * - ``mem_ad`` (out), ``mem_cs_n``, ``mem_we_n``, ``mem_ale``
     - within 1.5 ns of the falling ``mem_clk`` edge at the pins: output delay -max
       -1.5 and -min 1.5 on that edge, checked against the same edge
     - about 0.2 to 0.4 ns each way at the slow corner
   * - ``mem_ad`` (in), ``mem_wait``
     - valid 16 to 27 ns after the rising ``mem_clk`` edge at its pin: input delay
       -max 16 and -min 2, multicycle 3 for setup and 2 for hold
     - setup about 0.3 ns, hold about 6 ns at the slow corner
   * - ``spi_mosi``, ``spi_cs_n``
     - 20 ns setup and 10 ns hold at the pins: input delay -max 46.667 and -min 10 on
       ``spi_sck``
     - setup about 19 ns, hold about 8.5 ns
   * - ``spi_miso``
     - valid 25 ns after the falling ``spi_sck`` edge: output delay -max 8.333 on the
       rising edge, launched on the falling edge
     - about 18.5 ns
   * - ``gpio``, ``rst_n``, ``upset_in``, ``mode_sel``
     - asynchronous
     - two-stage synchronizers
   * - ``scan_en``, ``test_mode``
     - static in each mode
     - case analysis

Board loads are 10 pF. At the slow corner the pads take these times into 10 pF, by the kit's
Liberty with a 0.1 ns input edge:

=================================== ============================= ==================
Pad and arc                         Used for                      Slow corner
=================================== ============================= ==================
``sg13g2_IOPadOut30mA``, data       ``mem_clk``, control pins     4.0 to 4.7 ns
``sg13g2_IOPadInOut16mA``, data     ``mem_ad`` out                4.2 to 4.3 ns
``sg13g2_IOPadInOut16mA``, enable   ``mem_ad`` driven             4.1 to 4.3 ns
``sg13g2_IOPadInOut16mA``, disable  ``mem_ad`` released           2.0 to 2.6 ns
``sg13g2_IOPadIn``                  every input, 2.5 ns edge      2.6 ns
=================================== ============================= ==================

For the memory outputs, ``mem_clk`` and the outputs leave registers on the same ``clk`` edge.
The window of 3.0 ns at the pins loses the 0.3 ns of setup and hold uncertainty and the 5%
derates on the two paths from the common clock buffer to the pins, about 7 ns each, which
leaves about 1.5 ns for the spread of one output's arcs and wires. The disable arc of the
bidirectional pad ends about 1.9 ns before its enable and data arcs, more than that. The bus
is therefore released by a copy of the enable register whose output passes a delay chain of
about 1.7 ns before the OR gate that drives the pad enable (section Memory bus of the
interface chapter gives the protocol, which this does not change). With the 30 mA
bidirectional pad, whose disable arcs differ by 1.2 ns between rise and fall, the release
would have no margin left, and the 16 mA pad (0.6 ns) is used.

Each ``mem_ad`` pad has its own data, enable and release registers. They stand between the
two south tag pairs in the memory port's guide, up to about 870 µm from their bond pads in run
"repair-8", so every output path ends in a delay chain whose last cell, a buffer, drives the wire
to the pad. The layout sizes each chain so that its output lands in the middle of the window (section Clock tree of the chapter
Floorplan), three delay cells ahead of the ``mem_clk`` register set the window, and the
figures of each run are in its run record.

For read data, the device launches from the ``mem_clk`` edge at the pin, which trails the
``clk`` edge by the clock pad, the tree, the forwarding register, its delay cells and the
output pad (about 8 ns at the slow corner). Data then reaches the sampling register
16 + 2.6 + 0.3 ns later, about 27 ns after the launching ``clk`` edge, and stays valid
11 ns longer. The sampling registers are clocked through three delay cells and a buffer,
about 2.6 ns after the other registers at the slow corner and 1.2 ns at the fast corner, so
they sample at about 25 + 2.6 + 2.6 = 30 ns, inside that window at every corner. Without a
multicycle, ``clk`` would capture one cycle after launch and fail by about 14 ns. This is
the written reason for the multicycle of 3 for setup and 2 for hold, and the testbench
asserts that read data is sampled in this phase.

For ``spi_miso``, the clock pad, the SPI tree, the register and the output pad take
about 6.4 ns after the falling ``spi_sck`` edge, against the 25 ns that the board
allows.

Throughput
----------

A core retires one instruction a cycle on hits, so the nominal rates are 3,000, 2,000
and 1,000 distinct instructions per 1,000 cycles in independent, dual and triple mode.
A taken branch costs two cycles, so a loop of 64 instructions with one taken branch
retires 64 / 66 = 97% of the nominal rate. The goal is 95%: at least 2,850, 1,900 and
950 per 1,000 cycles, measured on a cache-resident loop of at least 64 instructions
(ALU operations and load hits, no load followed by a user of its result, one taken
branch an iteration). The testbench prints them as ``FIGURE retire_pkc_independent``,
``FIGURE retire_pkc_dual`` and ``FIGURE retire_pkc_triple``, and the line read as
``FIGURE fill_cycles`` (63 without wait states). The testbench fails a run in which one
stream retires fewer than 950 instructions per 1,000 cycles. Assertions in the RTL hold the
retire-to-verdict latency of at most 4 cycles and the one-cycle join.

Model checking
--------------

The store protocol and the D-cache pipeline were model-checked while their RTL was
being written. The chapter Model checking gives the models, their results and the test cases that follow
from them. These rules of this chapter come from the models:

* The voter rejects every later bundle of a group after a rollback disagreement until
  the restart.
* Exclusion and a pointer parity error empty the core's whole store queue, in a lockstep
  member and in a core that runs alone.
* A kept uncached read is never replayed before the verdict on its load, is dropped at
  that load's acceptance, and survives a mode change. A group read of another uncached
  address waits for that acceptance or for the restart.
* A lockstep store that misses as a group invalidates a valid line of the same tag in
  each member.
* Every reset sweeps the tag valid bits before the first fetch.
