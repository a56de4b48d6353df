Stopped core
============

Release 3.2 mends one defect of release 3.1's RTL (DR-44). A store-queue pointer parity error in
a core that runs alone (in independent mode, and ``u_cpu2`` in dual mode) blocked that core's
queue for good. The queue offers no head while its ``error`` flag is set, and the flag was
cleared only by ``flush`` with ``sq_clear``, which mode control gives only to lockstep members.
The core's stores never left, it never became idle, nothing reported the error, and the
checkpoint of any later mode change, which needs every core idle, never came: an override to
triple left STATUS at 0x0000067C for 200,000 cycles.

Test
----

The bench's test ``queue_alone`` (inject line) was written from the interface chapter's new rule
before the mend and run on release 3.1's RTL with the current bench (sign-off command,
``--only bench``, run bench-old-rtl-2), where it failed and every other run passed::

    FAIL  bench        15 of 16 items passed, 320 s
      fail run/test=inject,queue_pointer,queue_alone,case=inject: BENCH FAIL queue_alone
        independent, u_cpu0 bit 1: STATUS 00000070, expected halted cores 001

The test's first form, with its first two attempts only, run alone with ``+keep_going`` on that
RTL, gave 18 errors, among them
IRQ 0x00000000 where 0x00000004 was expected and ``mode did not become triple (STATUS
0000007c)``, and 0x0001007D in dual mode. On the mended RTL the inject line passes and the
whole bench passes 16 of 16 runs. Two altered copies of the mended core, outside the project,
were also caught: without the tag sweep at the stop the reload after the stop returned the
discarded store (0x51010001), and without emptying the queue the override was never taken.

Mend
----

The core takes its own ``sq_error`` while ``lockstep`` is low. In that cycle it cancels its
pipeline, empties its whole queue, starts a sweep of its tag valid bits and sets ``halted``, so
the stop is reported as a stop at an illegal instruction (IRQ bit 2, STATUS.10:8) and the core
becomes idle once the sweep and any outstanding read have ended. The sweep is needed because
the discarded stores may already have been written into the D-cache. A lockstep member's error
is still taken by mode control. Synthesis gave 982 µm² more cells (658,927 µm²), and the core
kept its 449 rows (1,697.22 µm) and the die its 2,390 µm.

Layout
------

The change reaches the cancel, queue clear and sweep start of all three cores, so the chip was
laid out again from synthesis (run queue-stop-1, eight threads, 33 min to the GDS) rather than
patched on spares. The flow gave setup +0.164 ns between registers and +0.038 ns over all
endpoints at the slow corner, hold +0.038 ns at the fast corner, and 0 router markers. Every
project check of ``make signoff`` passed: scan flush 8 of 8, four-state check 10 of 10 in four
modes, floorplan check 0 misses on the placed and the routed chip (farthest register outside
channels and slots 166.3 µm), separation 69.6 µm, metal revision 1 with ID read as 0x4B4D0201,
0x4B4D0203 and 0x4B4D0209, saturation passed, spare access 74 of 2,654 pins unreachable, trial
binding 10 of 10, bus plan 28 stages with 0 misses; the placed netlist was proved equal to the
RTL (``make eqcheck``).

The recording run of the sign-off command on queue-stop-1 failed its antenna check::

    FAIL  antenna      0 of 1 items passed
      fail nets: 1 nets break an antenna rule: _1498_ on Metal5 at
        u_mem.u_gpio.g_input_sync[8].u_sync.stage1$_DFF_PN0_/D (ratio 750.55, at most 200.00)

The net joins the ``gpio[8]`` pad cell to its synchronizer, 860 µm away, with 790 µm on Metal5.
A pad cell's output has no diffusion area in the LEF, so the net is held to a ratio of 200, and
the antenna repair of the route stage reported that it could not repair it (GRT-0243). The flow's
own summary had counted the net (``antenna_nets 1``) without stopping. The run was stopped
during DRC. The ECO stage now puts a diode beside every gate pin that still breaks a rule after
its repair rounds and routes the net again; a layout without such nets is left as it was. Run
queue-stop-2 reran the ECO stage and the stages after it: one diode, 0 antenna nets, 0 router
markers, setup +0.164 ns between registers and +0.037 ns over all endpoints, hold +0.038 ns.

Recording run
-------------

Run queue-stop-2 (commit 39827e2's sources) passed the same project checks (floorplan check 0
misses on the placed and the routed chip, farthest register outside channels and slots 166.3 µm,
separation 69.6 µm, no signal wire above Metal5, port nets without wire, metal revision 1 and
the three ID reads, spare access 74 of 2,654 pins unreachable, trial binding 10 of 10, bus plan 28
stages with 0 misses), and the sign-off command with ``--record`` (85 min at fourteen jobs, DRC
ending last, 82 min into the run) gave::

    PASS  antenna      1 of 1 items passed
    OPEN  electrical   13 of 19 items passed     (the 'tool:' capacitance row, 10.39 pF)
    OPEN  constrained  18 of 19 items passed     (the pending spi_cs_n synchronizer row)
    OPEN  routing      5 of 6 items passed       (the 'tool:' top_layer row, 43 port pins)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kunming (not signed off): 27 passed; open: routing, electrical, constrained;
      not applicable: frozen, levels, faults, record

Setup +0.038 ns at the slow corner (+0.458 typical, +0.555 fast; the memory bus read data,
``mem_ad[6]`` into ``sampled_data[6]``), hold +0.038 ns at the fast corner, clock-pin slew 86.8
ps, IR drop 0.23%, power 82.3 mW, DRC and LVS clean, gatesim 24 of 24, bench 16 of 16, coverage
95.9% of lines and 94.2% of branches, mutants 27 of 30 and 19 of 20 (survivors 6, 18, 22 and 103,
as before), 34,594 logic cells, wire 5.573 m, 479,858 vias. Its figures are the committed
``runs/signoff.csv``. Both 'tool:' rows were tried again with the command as installed (version
1.6d) and fail as before.

Release run
-----------

Run "release-3.2", one ``make signoff THREADS=8`` on a clean checkout of commit 77053b5 (the
sources of queue-stop-2 with its ``runs/signoff.csv``) with an empty build folder, in a checkout
beside the locked limits, was started after the recording run. It built the chip to its GDS in
27 min, and its placed DEF, routed DEF and GDS equal queue-stop-2's byte for byte. Its scan flush
(8 of 8), four-state check (10 of 10 in four modes), floorplan check (0 misses) and separation
(69.6 µm) passed. The session's end stopped it before its sign-off command could finish.

Run "release-3.2b", the release run of release 3.2, was one ``make signoff THREADS=8`` on a
clean checkout of commit 39c9086 with an empty build folder, in a checkout beside the locked
limits (1 h 52 min 40 s, exit 0). Its placed DEF, routed DEF and GDS equal queue-stop-2's byte
for byte, and its bus plan equals the committed chapter. The project's checks gave: scan flush 8
of 8, four-state check 10 of 10 in each of four modes, floorplan check 0 misses on the placed and
the routed chip, separation 69.6 µm on the placed and the routed chip, metal revision 1 with ID
read as 0x4B4D0201, 0x4B4D0203 and 0x4B4D0209, saturation passed, spare access 74 of 2,654 pins
unreachable, trial binding 10 of 10, bus plan 28 stages with 0 misses. The sign-off command ran
for 76 min 43 s with a peak of 19.9 GB of 47 in use (times of the checks left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         11 of 11 items passed
    OPEN  routing      5 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  constrained  18 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN kunming (not signed off): 28 passed; open: routing, electrical, constrained
      not applicable: frozen, levels, faults

The three open rows are those of ``signoff/pending``: the two 'tool:' rows, which fail as in
queue-stop-2 (43 port-pin shapes above Metal5, the inout pad pins at up to 10.39 pF), and the
``spi_cs_n`` synchronizer's path. The record check compared 19 figures with ``runs/signoff.csv``,
and each equals the value recorded from queue-stop-2. Figures: setup +0.038 / +0.458 / +0.555 ns
at the slow, typical and fast corners, hold +0.038 ns (fast corner), clock-pin slew 86.8 ps, IR
drop 0.23%, power 82.3 mW, wire 5.573 m, 479,858 vias, 0 DRC markers, coverage 95.9% of lines
and 94.2% of branches, mutants 27 of 30 and 19 of 20, 34,594 logic cells.

``make handoff HANDOFF_RUN=release-3.2b`` in the same checkout built 15 views in 30 s on a
manifest naming commit 39c9086, the pad list (72 pads, 43 signal pins), ``spare_cells.csv``
with all 924 spares free and ``metal_revision.csv`` giving revision 1, and ``git status`` was
clean afterwards.

Before the change, commit fa22e9a was laid out from synthesis on this machine (run rebuild-3.1):
its placed DEF, routed DEF and GDS equal release 3.1's byte for byte, so the flow repeats exactly
on it at eight threads.

After the recording run the two repeated routing steps of the ECO stage became one proc (run
eco-procs reran the stage on queue-stop-2's routed database): its DEF equals queue-stop-2's byte for byte, with 0 antenna nets and 0 router markers.
