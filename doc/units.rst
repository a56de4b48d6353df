Unit interfaces
===============

This chapter gives the signals between the units of ``kunming`` and the rules that
each side keeps. Every unit runs on ``clk`` and is reset by the synchronized reset
``rst_sync_n`` (asserted asynchronously, released synchronously), except the SPI
frame logic. Constants and field positions are in ``rtl/kunming_pkg.sv``. All
outputs listed here are register outputs unless the table says *comb*.

Modes are encoded as 0 (independent), 1 (dual) and 2 (triple). In dual mode
``u_cpu0`` and ``u_cpu1`` form the group and ``u_cpu2`` runs alone. The leader of
a group is ``u_cpu0``.

Retire bundle
-------------

Each core loads its retire register (edge 0) when an instruction completes W.

========= ========= ===========================================================
Bits      Field     Meaning
========= ========= ===========================================================
103       valid     an instruction retired in the last cycle
102       uncached  a load from the external I/O region (``mem_cs_n[1]``)
101:72    next_pc   bits 31 to 2 of the next PC
71:68     rd        destination register, 0 when none (stores, branches)
67:36     value     result written to ``rd``, or the store address for a store
35:4      data      store data, aligned to the byte lanes of the address
3:0       strobes   byte strobes of a store, 0 for every other instruction
========= ========= ===========================================================

The bundle is 104 bits. The ``uncached`` bit lets ``u_mem`` end the life of a kept
uncached read when its load has been voted.

Store-queue entry
-----------------

An entry is 69 bits: address (31:0, the byte address of the lowest strobed byte
rounded down to the word), data (63:32, in byte lanes), strobes (67:64) and an
even parity bit over bits 67:0 (68). The queue pointers carry their own parity.

``cpu`` (``u_cpu0``, ``u_cpu1``, ``u_cpu2``)
--------------------------------------------

Parameters ``HART_ID`` (0, 1, 2) and ``SQ_DEPTH`` (2 to 8).

====================== ===== ======================================================
Signal                 Dir   Meaning
====================== ===== ======================================================
``lockstep``           in    the core is a member of a lockstep group: a cache line
                             hits only when valid and trusted, fills and stores set
                             the trusted bit
``hart_id_read``       in    value returned by ``mhartid`` (the leader's in a group)
``hold_fetch``         in    fetch no new instruction; the pipeline drains
``flush``              in    discard every instruction in F, D, E and W, the retire
                             register, the unvoted store-queue entries and the
                             outstanding read (its data is ignored when it comes)
``sq_clear``           in    with ``flush``: empty the whole store queue
``sweep_start``        in    start a 64-cycle sweep of both tag macros
``sweep_trusted``      in    with ``sweep_start``: clear only the trusted bits; else
                             clear the valid bits
``load_state``         in    load the PC and x1 to x15 from ``resync_state`` at the
                             next edge and clear ``halted``
``restart``            in    set the PC to ``restart_pc`` at the next edge and clear
                             ``halted``; registers keep their values
``resync_state``       in    512 bits, word 0 the PC, word n the value of xn
``cycle_count``        in    64-bit shared cycle counter, for ``cycle`` and ``cycleh``
``idle``               out   no instruction in any stage, retire register empty, no
                             read outstanding, store queue empty, no sweep running
``halted``             out   stopped by an illegal instruction, ECALL, EBREAK, a
                             misaligned access, a jump or taken branch to an
                             address that is not word-aligned, or ``sq_error``
                             while ``lockstep`` is low
``sq_error``           out   a store-queue pointer failed its parity check
``ihit``               out   *comb*: the I-cache tag in D matches (lockstep rule)
``dhit``               out   *comb*: the D-cache tag in W matches (lockstep rule)
``group_ihit``         in    *comb*: the group's I-cache hit for this core
``group_dhit``         in    *comb*: the group's D-cache hit for this core
``retire_bundle``      out   104-bit retire register (edge 0)
``verdict_valid``      in    the voter's verdict on this core's oldest unvoted
                             bundle (edge 3 register is in the core)
``verdict_ok``         in    the bundle was accepted
``verdict_store``      in    the voted bundle was a store: the oldest unvoted queue
                             entry becomes voted
``rd_req``             out   read request, held until ``rd_taken``
``rd_kind``            out   0 I-cache line, 1 D-cache line, 2 uncached word
``rd_addr``            out   byte address, line or word aligned
``rd_taken``           in    one cycle: ``u_mem`` has taken the request
``fill_valid``         in    one word of a fill or the uncached word
``fill_index``         in    word number within the line (0 for a word read)
``fill_data``          in    the word
``fill_last``          in    last word of the transfer
``sq_head_valid``      out   the queue head is a voted entry
``sq_head``            out   69-bit head entry
``sq_pop``             in    one cycle: the head was sent, remove it
``inject_retire``      in    one cycle: invert ``inject_bit[4:0]`` of the value of
                             the next retiring instruction, in its register write,
                             its bundle and, for a store, its queued address. Taken
                             only while ``lockstep`` is high, otherwise dropped
``inject_sq``          in    one cycle: invert ``inject_bit`` of the head slot of the
                             store queue (no effect on an empty queue)
``inject_sq_pointer``  in    one cycle: invert ``inject_bit[2:0]`` of the store
                             queue's one-hot head pointer, its parity bit
                             unchanged, and nothing when that bit number is at or
                             above ``SQ_DEPTH``
``inject_bit``         in    7-bit bit number
``scan_en``            in    test enable of the clock gates
====================== ===== ======================================================

A core's read request waits until its store queue is empty. A core has at most one
read outstanding.

While ``lockstep`` is low, the core takes its own ``sq_error``. In that cycle it
cancels every instruction in F, D, E and W, empties its whole store queue, starts a
sweep of the tag valid bits and sets ``halted``. An outstanding read still completes,
and the core is idle once the read and the sweep have ended. A lockstep member leaves
the error to ``u_mode``, which gives it ``flush`` with ``sq_clear``. After ``rst_sync_n`` is released, every core clears the valid bits
of both tag macros by its own 64-cycle sweep before it fetches from 0x0000_0000.

A cache access in D (I-cache) or W (D-cache) uses ``group_ihit`` or ``group_dhit``.
A miss does not stall the pipeline in place. The missing instruction and everything
younger are squashed, the fill is requested, and fetch restarts at the missing
instruction once the fill has been written. A store in W never waits for a hit. W
registers a write request, and in the next cycle the data macro is written when
``group_dhit`` was high, and otherwise a valid line with the same tag is invalidated
in that core's own tag macro, whatever its trusted bit. The load and store interlock
in D also covers that write cycle. An uncached load holds in W until ``fill_last``.

``group_ihit`` and ``group_dhit`` reach only the completion registers of D and W and
the registered miss flags, because they cross the chip twice in one cycle. A member
can decode a different instruction from a line that misses in it alone, and can
stall differently for that one cycle. The registered squash in the next cycle
discards the same instructions in every member, and no instruction changes
architectural state before it completes W, so the members stay cycle-exact.

``voter`` (``u_voter``)
-----------------------

====================== ===== ==================================================
Signal                 Dir   Meaning
====================== ===== ==================================================
``mode``, ``active``   in    mode and the cores that take part in voting
``retire_bundle0..2``  in    the cores' retire registers
``verdict_valid``      out   per core, edge 2 register
``verdict_ok``         out   per core
``verdict_store``      out   per core
``disagree``           out   one cycle: a disagreement was decided
``disagree_mask``      out   the cores in the minority, or every group member
                             when ``rollback`` is high
``rollback``           out   with ``disagree``: dual mismatch or no majority
``voter_empty``        out   no bundle in the voter's registers
``voted``              out   one cycle: a bundle of any core was accepted
``voted_uncached``     out   one cycle: an accepted group bundle had ``uncached``
``scrub_start``        in    one cycle: scrub the 16 shadow words (16 cycles)
``scrub_busy``         out   a scrub is running
``shadow_error``       out   the scrub found a double error
``reject_clear``       in    one cycle: the group has restarted
``resync_state``       out   512 bits of corrected shadow state
``cycle_count``        out   64-bit cycle counter
``inject_shadow``      in    one cycle: invert ``inject_bit[5:0]`` of the stored
                             codeword of ``inject_word``
====================== ===== ==================================================

After a disagreement with ``rollback`` the voter accepts no bundle of the group's
members, writes nothing to the shadow state and releases no store, until
``reject_clear``. A core in the minority leaves ``active`` one cycle after
``disagree`` and is not voted again until it rejoins. In independent mode every
bundle is accepted and the shadow state follows ``u_cpu0``. In dual mode the bundles
of ``u_cpu2`` are accepted alone.

``mode_ctrl`` (``u_mode``)
--------------------------

It holds the mode and ``active``, computes the group hits, and runs the checkpoint
sequence: hold fetch on all three cores, wait until every core is idle,
``voter_empty`` and ``mem_idle``, apply the new mode, sweep and scrub, then load
state or restart and release all cores in one cycle. Disagreements from the voter
and from ``u_mem`` (request mismatches), and ``sq_error`` of a lockstep member,
start a recovery: exclusion (triple, one core) or rollback (no majority, dual). Each
is reported on ``disagree_event`` with its cores, a pointer error with the failing core
alone. A recovery uses the same sequence. An excluded core, and a member whose queue pointers
failed, gets ``flush`` with ``sq_clear`` and loses its whole store queue, voted
entries too, because the other members hold the voted stores and a stale entry would
keep the checkpoint from being reached. ``store_uncorrectable`` and
``shadow_error`` stop the group until reset.

``group_ihit[i]`` is the AND of ``ihit`` over the active members of core *i*'s
group, and ``ihit[i]`` alone for a core outside a group; ``group_dhit`` likewise.
Both are combinational.

``mem_port`` (``u_mem``)
------------------------

It serves the requesters round robin (a group counts as one), votes a group's read
requests over its active members and reports a request disagreement
(``req_disagree``, ``req_disagree_mask``, ``req_rollback``), chooses the store to
send from the members' queue heads, runs the bus, delivers fills to every active
member in the same cycle, keeps the group's last uncached read for replay, and holds
the GPIO registers. ``mem_idle`` is high when no transaction is running or waiting.
Every bus pin leaves it from a register on the launch clock. Each ``mem_ad`` pad has its
own data, drive and release register, and its enable ``mem_ad_oe[i]`` is the OR of the
drive and release registers, which hold the same value at every ``clk`` edge.

``spi_regs`` (``u_spi``), ``fault_monitor`` (``u_monitor``), ``clock_reset`` (``u_clkrst``)
-------------------------------------------------------------------------------------------

``u_spi`` holds the SPI-visible registers of the interface chapter (section Registers)
and drives the configuration of the other units. ``u_monitor`` counts events and drives the
monitor's mode request and the watchdog. ``u_clkrst`` synchronizes ``rst_n``,
generates the ``mem_clk`` phase (``bus_launch`` is high in the cycle whose ending
edge is the falling edge of ``mem_clk``, ``bus_sample`` in the cycle whose ending
edge is its rising edge), drives the forwarded clock register, and selects the SPI
clock (``clk`` in test mode). ``u_spi`` also holds ``u_metal_revision``, whose four tie
pairs give bits 3 to 0 of ID (interface chapter, section Registers).

The signals of ``u_monitor`` are listed below, with their direction at ``u_monitor``.
Those marked ``u_spi`` are ports of ``u_spi`` in the opposite direction.

====================== ===== ======================================================
Signal                 Dir   Meaning
====================== ===== ======================================================
``disagree_event``     in    one cycle: a disagreement, from ``u_mode``
``disagree_cores``     in    with ``disagree_event``: the cores that disagreed
``upset``              in    ``upset_in`` after its synchronizer
``voted``              in    one cycle: ``u_voter`` accepted a bundle
``disagree_clear``     in    *comb*, ``u_spi``: one bit per core, high in the cycle
                             in which a write to DISAGREEn takes effect, and
                             clears that core's counter
``window``             in    ``u_spi``: WINDOW
``thresh0..2``         in    ``u_spi``: THRESH0 to THRESH2
``wdog_timeout``       in    ``u_spi``: WDOG
``monitor_mode``       out   the monitor's mode request, to ``u_mode``
``events``             out   ``u_spi``: EVENTS
``last_events``        out   ``u_spi``: LAST_EVENTS
``disagree_count``     out   ``u_spi``: three 16-bit counters, DISAGREE0 to
                             DISAGREE2
``wdog``               out   ``u_spi`` (STATUS.13) and the ``wdog`` pin
====================== ===== ======================================================

A disagreement reaches ``disagree_count`` one cycle after ``disagree_event``, through a
registered copy (``disagree_seen``). When it arrives in the cycle of a
``disagree_clear`` of the same core, the counter is loaded with 1.
