Kunming-MCU interface
=====================

This chapter specifies what is seen at the pins of ``kunming`` and in its
registers. It is written to verify from.

Pins
----

================== ===== ======================================================
Pin                Dir   Function
================== ===== ======================================================
``clk``            in    core clock, 120 MHz (8.333 ns); 25 MHz in scan shift
``rst_n``          in    reset, low active, asynchronous assertion
``mode_sel[1:0]``  in    mode at reset (see below), synchronized
``upset_in``       in    upset-sensor pulses, synchronized, counted on rising edges
``fault_irq``      out   fault interrupt, high while any bit of IRQ is set
``wdog``           out   watchdog, high while the watchdog has expired
``scan_en``        in    scan shift enable, 0 in functional use
``test_mode``      in    test mode, 0 in functional use
``spi_sck``        in    SPI clock, up to 15 MHz, mode 0
``spi_cs_n``       in    SPI chip select, low active
``spi_mosi``       in    SPI data in
``spi_miso``       out   SPI data out, 0 outside a read's data bits
``gpio[15:0]``     inout general-purpose pins; scan in on ``gpio[7:0]`` and scan
                         out on ``gpio[15:8]`` in test mode
``mem_clk``        out   forwarded memory clock, ``clk`` divided by 3
``mem_ad[7:0]``    inout multiplexed address and data
``mem_cs_n[1:0]``  out   chip selects: 0 external memory, 1 external I/O
``mem_we_n``       out   write enable, low for the whole of a store
``mem_ale``        out   address latch enable, high in address cycles
``mem_wait``       in    wait, high extends a data cycle
================== ===== ======================================================

``mode_sel`` is sampled while ``rst_n`` is low and in the cycle after its
release:

============ ==========================================================
``mode_sel`` Mode after reset
============ ==========================================================
0            independent, fixed
1            dual, fixed
2            triple, fixed
3            triple, adaptive. With CONTROL.3 set the fault-rate monitor
             may change the mode. With CONTROL.3 clear and no override
             the mode is triple.
============ ==========================================================

An SPI override (CONTROL) forces a mode in every setting.

Resets
------

``rst_n`` resets every register on ``clk``, asynchronously, and is released
through a two-stage synchronizer, so the logic leaves reset on the second rising
``clk`` edge after ``rst_n`` rises. Each core then clears the valid bits of its
four tag halves by a 64-cycle sweep and starts fetching at 0x0000_0000. The memory
port starts no transaction and the GPIO pins are inputs until the reset ends. A
store queued before the reset is lost.

The SPI frame logic (bit counter and command) is reset asynchronously while
``rst_n`` is low or ``spi_cs_n`` is high. ``spi_cs_n`` high alone therefore aborts
the frame: a write whose 40th rising edge has not come is not performed, and
nothing else changes. The SPI request toggles and the address and data held for
the ``clk`` domain are reset by ``rst_n`` alone, so a frame ending soon after its
last bit still makes exactly one access.

After a reset the frame logic also stays in reset until ``spi_cs_n`` has been seen
high: ``spi_cs_n`` passes a two-stage synchronizer on ``clk``, and a frame is taken
only if ``spi_cs_n`` was high at a rising ``clk`` edge after ``rst_n`` rose and before
the frame began. An SPI frame started while ``rst_n`` is low is therefore ignored
whole, including the bits that follow the release, and so is the rest of a frame cut
by a reset. Before the first frame after a reset, ``spi_cs_n`` must be high at two
rising ``clk`` edges with ``rst_n`` high. It is for a frame that begins in the first
cycle after the reset ends when ``spi_cs_n`` was high as ``rst_n`` rose, and for any
frame after ``spi_cs_n`` has been high for two ``clk`` periods (16.7 ns) with ``rst_n``
high. The frame logic of such a frame is released at most one ``clk`` period after its
falling ``spi_cs_n``, before its first rising ``spi_sck`` edge. A frame that begins
sooner may be ignored, or released as late as its first ``spi_sck`` edge, and must not
be used.

``scan_en`` must stay low in functional use. Raised there, it shifts the scan chains:
no output is specified while it is high, the bus may write the external memory, and
only a reset released with ``scan_en`` low returns the chip to a known state (chapter
Kunming-MCU specification, section Test).

Memory bus
----------

``mem_clk`` is high for one ``clk`` cycle in three. The chip changes its outputs at
the falling edge of ``mem_clk`` and samples ``mem_ad`` and ``mem_wait`` at its
rising edge. A bus cycle runs from one falling edge to the next. The device takes
address and write data at the rising edge in the middle of the cycle, and drives
read data from a rising edge to the next one, at which the chip samples it.

A transaction keeps its chip select low from its first address cycle to the end of
its last data cycle, and at least one bus cycle with both chip selects high
separates two transactions. The address cycles carry address bits 31 to 24, 23 to
16, 15 to 8 and 7 to 0 with ``mem_ale`` high.

=============== ============ ============ =========================================
Transaction     Address      Turnaround   Data cycles
=============== ============ ============ =========================================
line read       4, line base 1            16 bytes, ascending from the line base
word read       4, word      1            4 bytes, ascending (least significant first)
store           4, byte      none         1, 2 or 4 bytes, ascending from the address
=============== ============ ============ =========================================

The chip drives ``mem_ad`` only in address cycles and store data cycles, and
releases it in the turnaround cycle and in every other cycle. ``mem_we_n`` is low
for the whole of a store. A line read without wait states lasts 21 bus cycles, 63
``clk`` cycles from the falling edge that starts its first address cycle to the
falling edge after its last data byte was sampled, at which the chip select rises.

``mem_wait`` is read at each rising edge at which the chip samples a read byte or
the device takes a write byte. When it is high, the byte is not taken and the data
cycle is repeated. It is ignored in address and turnaround cycles.

Memory map
----------

========================= =================== ======= ==========================
Address                   Target              Cached  Access
========================= =================== ======= ==========================
0x0000_0000..0x7FFF_FFFF  external memory     yes     line reads, stores
0x8000_0000..0xFFFF_EFFF  external I/O        no      word reads, stores
0xFFFF_F000               GPIO IN             no      read only: pin levels
0xFFFF_F004               GPIO OUT            no      output levels, reset 0
0xFFFF_F008               GPIO DIR            no      1 drives the pin, reset 0
========================= =================== ======= ==========================

OUT and DIR are 16 bits wide. Their bits 31:16 read 0, as do those of IN, and byte
lanes 2 and 3 of a store to them are ignored. The other addresses of
0xFFFF_F000..0xFFFF_FFFF read 0 and ignore stores. GPIO inputs pass a two-stage
synchronizer. GPIO accesses make no bus cycles but wait while a bus transaction runs.
Instructions are fetched from external memory only. The chip does not check this, and
a fetch from a higher address is made as a line read on ``mem_cs_n[1]``.

Instruction set
---------------

The cores execute RV32E with the Zicsr reads ``csrr`` of ``mhartid`` (0xF14),
``cycle`` (0xC00) and ``cycleh`` (0xC80). ``mhartid`` gives the core's number, and
in a lockstep group the leader's (0). ``cycle`` and ``cycleh`` come from one shared
counter, cleared by reset. An illegal instruction, a CSR write or another CSR,
ECALL, EBREAK, a misaligned halfword or word access, or a jump or taken branch to an
address that is not word-aligned stops the core and sets IRQ.stopped, and so does a
store-queue pointer parity error in a core that runs alone (section Redundancy modes).
FENCE waits
until the core's store queue is empty. FENCE.I clears the core's I-cache valid bits
by a 64-cycle sweep. Registers x1 to x15 reset to 0.

Redundancy modes
----------------

============= ============================================ ==================
Mode          Groups                                       Retired per cycle
============= ============================================ ==================
independent   none                                         3
dual          ``u_cpu0`` and ``u_cpu1`` in lockstep,        2
              ``u_cpu2`` alone
triple        all three, voted                             1
============= ============================================ ==================

A mode changes only at a checkpoint. All three cores stop fetching, drain, and
resume in the same cycle. A core that joins a group, and every member of a group
in the new mode, loads PC and x1 to x15 from the shadow state. A core that leaves a
group other than ``u_cpu0`` restarts at RELEASE with its registers as they were,
and every core that leaves a group clears its trusted bits. In independent mode the
shadow state follows ``u_cpu0``.

Disagreements:

* Triple, one core disagrees: the store and result of the majority are kept. The
  core is excluded, then resynchronized at a checkpoint taken at once.
* Triple without majority, and dual mismatch: the group rolls back to the shadow
  state, which holds the state after the last accepted instruction. No bundle after
  the disagreement is accepted, and no store after it leaves the chip.
* A store in dual mode goes out from the queue head whose parity checks, and so does a
  store in triple mode while one core is excluded and two members remain. Two heads
  that both check and differ, two heads that both fail their parity, and a
  double error in the shadow state stop the group and set IRQ.uncorrectable until
  reset. A core that runs alone (in independent mode, and ``u_cpu2`` in dual mode)
  has its queue head sent without a parity check.
* A store-queue pointer parity error of a lockstep member is a disagreement of that core
  alone: the core is excluded in triple mode and the group rolls back in dual mode. The
  core's whole queue is emptied, and the other members' voted stores still leave the chip.
* A core that runs alone stops at a store-queue pointer parity error of its own queue, as
  at an illegal instruction. It sets IRQ.stopped and shows in STATUS.10:8. Its queued
  stores are discarded and never leave the chip, and it clears its tag valid bits by a
  64-cycle sweep. A store that was being sent on the bus when the error was found is
  completed. The pointers are checked in every cycle, so a pointer error of an empty queue
  stops the core too. The stopped core holds back no checkpoint, and it starts again, as
  any stopped core does, when a later mode makes it a member of a group and it loads the
  shadow state. In independent mode the shadow state of ``u_cpu0`` already holds the
  instructions of the discarded stores, so a group resumes after them.

Every recovery clears the affected cores' tag valid bits and starts them again from
the shadow state.

An uncached read that a rollback made the group repeat is not read again from the
device: the memory port returns the data of the first read to the first re-executed
load of the same address. Only the requester that contains ``u_cpu0`` (the group, or
``u_cpu0`` alone after a change to independent mode) keeps such a read, and a kept
read is never returned before the verdict on its own load could have arrived. The
kept data is dropped once that load has been accepted. From the start of a group's
uncached read, or of its replay, until that load has been accepted or the cores
restart after a checkpoint, a group read of another uncached address waits. Every
uncached read of the group is therefore made for a load that no earlier rollback can
discard, each word is read once, and no load waits for the verdict of a load that a
rollback discarded. After a restart the group's first read of another uncached
address replaces the kept read. ``u_cpu0`` alone cannot roll back, so it never waits,
and each of its uncached reads replaces the kept read. The kept read survives a mode
change, because a change can follow a rollback before the load is executed again.

SPI port
--------

Mode 0, most significant bit first. ``spi_mosi`` is sampled at rising ``spi_sck``
edges and ``spi_miso`` changes at falling edges. A frame starts at the falling
``spi_cs_n`` at least 20 ns before the first rising edge.

===== ============================================================================
Frame Bits
===== ============================================================================
write command byte 0AAA_AAAA (address A), then 32 data bits; the register is
      written after the 40th rising edge
read  command byte 1AAA_AAAA, then 8 turnaround clocks, then 32 data bits on
      ``spi_miso`` from the falling edge after the 16th rising edge
===== ============================================================================

The read's value is taken in the ``clk`` domain during the turnaround byte.
``spi_miso`` is 0 outside the data bits of a read.

Registers
---------

======= ============ ==== ========== ==============================================
Address Name         Acc  Reset      Fields
======= ============ ==== ========== ==============================================
0x00    ID           RO   0x4B4D0201 31:4 design identifier, 3:0 metal revision
                                     (releases 2.1 and 3.0, and 0x4B4D0200 at
                                     release 2.0)
0x01    STATUS       RO   --         1:0 mode, 2 mode change waiting for a
                                     checkpoint, 3 override active, 6:4 active
                                     voting members (the cores not excluded, 111
                                     in every mode while none is), 10:8 halted
                                     cores, 11 group stopped (uncorrectable), 13
                                     wdog, 17:16 ``mode_sel`` as sampled
0x02    CONTROL      RW   0x00000008 0 override enable, 2:1 override mode (3 is
                                     taken as 2), 3 monitor enable (acts only
                                     with ``mode_sel`` 3)
0x03    IRQ          W1C  0          0 disagreement, 1 mode changed, 2 core
                                     stopped, 3 uncorrectable, set until reset (a
                                     write of 1 does not clear it), 4 watchdog
                                     expired (from release 2.1)
0x04    WINDOW       RW   0x000FFFFF window length in cycles, minus 1. A write
                                     takes effect at the end of the running
                                     window (the first window after reset lasts
                                     0x100000 cycles whatever is written).
0x05    THRESH0      RW   1          below it at a window's end: independent
0x06    THRESH1      RW   4          at or above: dual
0x07    THRESH2      RW   16         at or above: triple
0x08    EVENTS       RO   0          events in the current window
0x09    LAST_EVENTS  RO   0          events in the last complete window
0x0A    DISAGREE0    WC   0          15:0 disagreements of ``u_cpu0``, saturating
0x0B    DISAGREE1    WC   0          of ``u_cpu1``
0x0C    DISAGREE2    WC   0          of ``u_cpu2``
0x0D    WDOG         RW   0          watchdog timeout in cycles, 0 off
0x0E    RELEASE      RW   0          release vector
0x0F    INJECT       RW   0          31 arm, 25:24 target (0 retire value, 1
                                     shadow word, 2 store-queue head, 3
                                     store-queue head pointer), 21:20
                                     core, 19:16 shadow word (0 PC, n xn), 6:0 bit
0x10    CYCLE        RO   --         bits 31:0 of the shared cycle counter
======= ============ ==== ========== ==============================================

Other addresses, and the bits outside the listed fields, read 0 and ignore writes.
WINDOW, THRESH0 to THRESH2, WDOG and RELEASE are 32 bits wide, and RELEASE must be a word
address. WC marks a register that reads like RO and is cleared by a write of any data.

ID identifies the design and its metal revision:

===== ================== ===========================================================
Bits  Field              Value
===== ================== ===========================================================
31:4  design identifier  0x4B4D020
3:0   metal revision     0 at release 2.0 and 1 at releases 2.1 and 3.0 and on
                         the current layout, stepped by a metal-only change
===== ================== ===========================================================

Each revision bit is read from a pair of tie cells in ``u_spi``, one tie-low and one
tie-high, with the bit's net on one of them and the other's output open. At release 2.0
every bit is on its tie-low cell. A metal-only change steps the revision by moving a bit's
net to the other cell of its pair on Metal1 or Metal2. The read follows the connection, so ID
changes with the metal layers alone. Release 2.1 has bit 0 on its tie-high cell and reads
0x4B4D0201. Release 3.0, the same chip on a smaller die, and the current layout, on release
2.1's floorplan at 50% utilization, are drawn with bit 0 on its tie-high cell and read
0x4B4D0201 too, so ID does not tell them from release 2.1.

The revision steps by die, so that later changes of the two dies can be told apart.
Metal-only changes of release 2.1's base count on from revision 2, and the first reads
0x4B4D0202. Metal-only changes of the compact die (release 3.0) step the revision with bit 3
set, and the first reads 0x4B4D0209.

A dual mismatch, or a triple disagreement without majority, counts in the counter of every
member, and a disagreement that excludes a core counts in that core's counter only. A
store-queue pointer parity error of a lockstep member is a disagreement of that core
alone, in dual mode too: it sets IRQ bit 0, is an event and counts in that core's
counter only. A pointer parity error of a core that runs alone is no disagreement. The
core stops (section Redundancy modes), which sets IRQ bit 2 and no other bit, is no
event and counts in no counter. A
write of any data to DISAGREEn clears the counter of core n. The other two counters,
EVENTS, LAST_EVENTS, WINDOW, the thresholds and the IRQ bits keep their values. A
counter takes a disagreement one cycle after the disagreement sets IRQ bit 0. A
disagreement of core n that is counted in the cycle in which the write takes effect is
counted after the clear, so the counter then reads 1. As in IRQ, no event is lost to a
clear.

An event is a disagreement or a rising edge of ``upset_in``. A fault that shows both in
a read request and in a bundle is one disagreement: one event, one count for each core,
and IRQ bit 0 set once. At the end of each window the monitor compares the window's count
with the thresholds, tested in this order: at or above THRESH2 it requests triple, else at
or above THRESH1 dual, else below THRESH0 independent, and else it keeps its request.
The request takes effect when ``mode_sel`` is 3, CONTROL.3 is set and no override
is active. Its first request after reset is triple.

``fault_irq`` is high while any IRQ bit is set. A disagreement, a mode change, a
core stopping and an uncorrectable error each set their bit. A lockstep member that
stops sets bit 2 even when the recovery that follows restarts the member, and
STATUS.10:8 then shows no halted core. Writing 1 clears a bit other than bit 3, and an event in the same
cycle sets it again.

``wdog`` rises when WDOG is not 0 and no bundle has been accepted for WDOG cycles,
and falls at the next accepted bundle.

From release 2.1 a rise of ``wdog`` also sets IRQ bit 4, in the cycle after the rise.
The bit stays set while ``wdog`` stays high or falls, and only a write of 1 to it or
a reset clears it. A rise in the cycle in which such a write takes effect sets it
again. ``fault_irq`` then follows all five bits. In release 2.0 IRQ bit 4 reads 0 and
the watchdog reaches software only through STATUS.13 and the ``wdog`` pin.

INJECT acts once: writing it with bit 31 set sends the injection, and bit 31 reads
0 again within four cycles. The chosen core takes the injection one cycle after it
is sent. A retire-value injection inverts bit 4:0 of the value
of the chosen core's next retiring instruction (its register write, its bundle,
and for a store its queued address), and is dropped unless the core is in a
lockstep group. A shadow injection inverts bit 5:0 of the stored 39-bit codeword
of the chosen word. A store-queue injection inverts bit 6:0 of the chosen core's
queue head entry (69 bits, see the unit interfaces), and does nothing to an empty
queue. The head pointer is one-hot with SQ_DEPTH bits (2 in this design). A pointer
injection inverts the bit of the chosen core's head pointer given by bit 2:0 and leaves
its parity bit, so the next pointer check fails. A bit number at or above SQ_DEPTH
leaves the pointer unchanged.

Ordering
--------

================================= =================================================
Requests that meet                Outcome
================================= =================================================
a core's store and its own later  the load waits for the core's store queue to
uncached load or miss             empty, so it sees the store
two cores on one address          served in bus order, round robin between
                                  requesters (a group is one); the order is free
a fill and another core's store   order free; caches are not coherent between cores
to its line                       
store hit and later load, one     the load waits in D until the store's write
core                              cycle after W has passed, and reads the new value
SPI write and a monitor or        the SPI write takes effect, except in IRQ (a
hardware update of one register   same-cycle event sets its bit again) and in
                                  DISAGREEn (next row)
SPI write to DISAGREEn and a      the counter is cleared and then counts the
disagreement of that core in the  disagreement, so it reads 1
same cycle
SPI override and monitor request  the override wins while enabled
mode change and a disagreement    the disagreement cancels the change; the change
                                  is taken after the recovery
two SPI frames                    each makes exactly one access, in frame order
================================= =================================================
