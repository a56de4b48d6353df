Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults they could
show, each with its failing case (DR-01 to DR-21). A second review of the plan, by
reading, found six more cases (R2-1 to R2-6). The plan of release 2.0, for spare cells and
a metal revision, was reviewed once before its design work for failures of ordinary
operation, limits, mode changes and budgets (DR-22 to DR-26), and the plan of release 2.1, its
first change in the metal layers, likewise (DR-27 to DR-30). The plan of release 3.0, the same
chip in a compact die, was reviewed once in the same way, with the kit's macro views beside it
(DR-31 to DR-38). DR-31, DR-32 and DR-38 concern the compact die alone, which is rebuilt from
commit fbd42dc. Three defects of release 3.0's RTL, seen at the pins after that release, and its
departure from the requirements' 50% utilization are DR-39 to DR-42, and a fault of the layout
flow found on the way is DR-43. A defect of release 3.1's RTL, seen at the pins after that
release, is DR-44. They were not found by a
review of the plan, and their fixes were not reviewed by another reader. Every fix below is part
of the specification, the interface chapter or the layout flow.

The last column names the testbench run (by its plusargs), the flow run or the model
that covers each case. Each run ends in BENCH PASS only when every check in it held.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - ``sw x1,0(x2); addi; lw x4,0(x5)``: the store-hit write in W and the load's
       address from D fall on the same edge of the single-port D-cache macro, and one
       is lost. An independent-mode store also writes the tag half in W.
     - serious
     - A load or store waits in D while a store is in E or W.
     - ``test=program,case=hazards`` in every mode, and the long-wait run, D-cache model
   * - DR-02
     - ``sw x1,0(x2); lw x3,0(x2)``: the load reads the macro one edge before the store
       writes it, every member returns the same old value and the vote cannot catch it.
     - serious
     - The interlock of DR-01.
     - ``test=program,case=hazards`` in every mode, and the long-wait run, D-cache model
   * - DR-03
     - ``lw x5,0(x6); beq x5,x0,L`` resolves on the old ``x5``, and likewise an ALU use
       or store data. Only a base register was interlocked.
     - serious
     - Any instruction waits one cycle in D while an operand is the destination of a
       load in E, then takes the value forwarded from W.
     - ``test=program,case=hazards`` in every mode, and the long-wait run, D-cache model
   * - DR-04
     - Triple at reset: boot code reads ``mhartid`` 0, 1 and 2, there is no majority and
       the group rolls back forever. After a join ``instret`` differs.
     - serious
     - In lockstep every member reads the leader's ``mhartid``. ``cycle`` comes from
       one shared counter. ``instret`` is not implemented.
     - ``test=program,case=boot`` in every ``mode_sel``: boot in each ``mode_sel`` with a ``mhartid`` read, ``cycle``
       after a join
   * - DR-05
     - Dual to triple with two voted stores still queued in ``u_cpu2``: the majority
       is misaligned and a store is lost. Triple to independent with a queued I/O store:
       it is written three times.
     - serious
     - A checkpoint also needs every store queue empty.
     - ``test=modes``: change requested while stores wait behind a fill, each pair of
       modes; store-protocol model
   * - DR-06
     - An upset in one member's PC or base register gives two miss addresses. A rule
       that only waits for agreement starts no transaction, and no bundle ever
       mismatches, so the group hangs.
     - serious
     - A request disagreement is a disagreement: exclusion in triple, rollback in dual.
       Requests are voted over active members only.
     - ``test=inject`` (request disagreement in dual and triple); store-protocol model
   * - DR-07
     - One upset in shadow ``x7`` is loaded into two cores at a join, which then outvote
       the good core and release a store to a wrong address.
     - serious
     - SECDED on each shadow word, scrubbed before a join or rollback. INJECT target 1
       flips a stored shadow bit.
     - ``test=inject`` (before a rollback) and ``test=replay`` (before a join): injected shadow error before a join
       and before a rollback
   * - DR-08
     - A reset synchronizer on ``spi_sck`` eats the first two rising edges of the first
       frame after reset, losing the R/W bit and address bit 6.
     - serious
     - Frame logic reset asynchronously by ``rst_n`` low or ``spi_cs_n`` high, released
       by the falling ``spi_cs_n``. No synchronizer on ``spi_sck``.
     - ``test=spi`` and ``test=reset``: access in the first frame after reset and after an aborted frame
   * - DR-09
     - An SPI read has 33 ns from the last address bit to the first data bit, less than
       a synchronizer and the return path.
     - serious
     - A turnaround byte on reads, with a toggle handshake and a snapshot register.
     - ``test=spi``: back-to-back reads of changing counters at 15 MHz; crossing
       check in sign-off
   * - DR-10
     - Triple fixed by ``mode_sel``: an excluded core never rejoins because no mode
       change is ever requested.
     - serious
     - An exclusion makes ``u_mode`` take a checkpoint at once.
     - ``test=inject`` and ``test=spi``: one injected error, then all three vote again
   * - DR-11
     - An upset in a voted store-queue entry in dual mode: the two heads differ and no
       rule releases the store.
     - serious
     - Parity on each entry. Dual sends the head whose parity checks, triple the
       majority of active heads. Two good heads that differ stop the group.
     - ``test=inject``: queue-head injection, checking the bus
       write; store-protocol model
   * - DR-12
     - A disagreement on the last bundle before a checkpoint: the mode changes with an
       unverified result kept.
     - serious
     - A disagreement cancels the pending change, and ``u_mode`` waits for it again
       after the recovery.
     - ``test=replay``: injection timed into the checkpoint wait; store-protocol
       model
   * - DR-13
     - A dual rollback re-reads an uncached device with read side effects.
     - serious
     - ``u_mem`` keeps the group's last uncached read and returns it to the first
       re-executed load of that address.
     - ``test=replay``: FIFO-like device on ``mem_cs_n[1]``, injection after an
       uncached load; store-protocol model
   * - DR-14
     - A line trusted in triple stays trusted in ``u_cpu2`` while the pair updates
       memory in dual. Back in triple all three hit and ``u_cpu2`` returns the old value.
     - serious
     - A core leaving a group clears its trusted bits by the 64-cycle tag sweep.
     - ``test=modes``: triple, dual with stores by the pair, triple again, load of
       the stored word
   * - DR-15
     - The 784.48 µm tag macros do not fit the south regions (about 675 µm) or two
       abreast in the north. Rotated, their Metal4 supply pins run parallel to Metal5
       and no strap crosses them.
     - serious
     - SRAMs R0 or MX only, tags and data in facing pairs, south regions at least
       800 µm wide at their tag pairs, no perimeter strip.
     - placement run and ``make check-floorplan`` (orientation, separation); power-grid
       check in sign-off
   * - DR-16
     - A 2.3 mm die cannot hold a 1.67 mm core, because each side needs 320 µm of I/O
       cell, bond pad and seal ring.
     - minor
     - Die derived from the core, about 2.35 mm, and 2,390 µm once the core ring's
       margin was widened (run record "Routed chip with the wider ring margin").
     - floorplan run
   * - DR-17
     - The SRAM output margin is about 0.8 ns, not 1.3 ns, after OCV and scan setup.
     - minor
     - Capture registers at the DOUT pins, no clock gate on SRAM clocks.
     - placed timing at the slow corner
   * - DR-18
     - SRAM input hold up to about 1.05 ns at the slow corner needs about 600 delay
       cells.
     - minor
     - Counted in the cell budget, hold repair at the SRAM inputs.
     - routed hold at every corner in sign-off
   * - DR-19
     - Read data captured by ``clk`` from an input delay on ``mem_clk`` fails by about
       14 ns without a multicycle.
     - minor
     - Multicycle 3 for setup and 2 for hold, with a written reason and a testbench
       assertion of the sampling phase.
     - sign-off timing; the device's read window and the bus assertions in every run
   * - DR-20
     - The uncore fills the channel to about 63% before bus buffers.
     - minor
     - Channel width set from the uncore area at the first placement.
     - placement run
   * - DR-21
     - Taken branches cost two cycles, so a short loop falls below the nominal retire
       rate.
     - minor
     - The workload loop has at least 64 instructions, and the goal is 95% of the
       nominal rate.
     - ``test=workload``
   * - R2-1
     - Independent: a core fills a line untrusted. Lockstep: a store to it misses as a
       group and goes to memory only. Independent again: the old line hits with the old
       value.
     - serious
     - A lockstep store that misses as a group invalidates a valid line of the same tag
       in each member.
     - ``test=modes``; D-cache model
   * - R2-2
     - Bundles already in the voter behind a mismatch are still voted, so the shadow
       state passes the failed instruction and the rollback skips it.
     - serious
     - After a rollback disagreement the voter rejects every later bundle of the group
       until the restart.
     - ``test=inject``; store-protocol model
   * - R2-3
     - One upset in a store-queue pointer leaves entries that are never sent, and the
       chip hangs at the next checkpoint.
     - serious
     - Pointer parity raises a disagreement of that core. Exclusion or rollback empties
       its whole queue, and the others' voted stores drain before the restart. INJECT
       target 3 reaches the pointer.
     - ``test=inject`` (pointer injection); store-protocol model
   * - R2-4
     - The uncached replay gives the data of an earlier read to a new load of the same
       address.
     - serious
     - The kept read is dropped once its load is accepted, and a group read of another
       uncached address waits for that verdict or for the restart (DR-39). It is never
       replayed before its load's verdict could have come, and it survives a mode change,
       as the store-protocol model showed it must (see Model checking).
     - ``test=replay``; store-protocol model
   * - R2-5
     - Cache tags survive a reset, and a line written by a store hit whose store was
       lost with the queue, or left from power-up, hits.
     - serious
     - Every reset starts a 64-cycle valid-bit sweep before the first fetch.
     - ``test=reset``; D-cache model
   * - R2-6
     - Raising ``spi_cs_n`` right after the last bit resets the SPI request toggle, so
       the access is lost or made twice.
     - serious
     - The toggles and the held address and data are reset by ``rst_n`` only.
     - ``test=spi``: frame ended soon after its last bit, checking exactly one access
   * - DR-22
     - A one-gate fix in a core's decode, made by release 1.2's patch stage, places three
       new AND2 cells, so the change is no longer metal-only (3 cells added). Nothing
       keeps a core's new gate in that core's own clusters.
     - serious
     - A metal-only change maps its patch onto the clusters' cell types and binds each
       gate to an unused spare of its own unit. Its frozen check allows no cell added,
       removed, resized or moved.
     - Frozen check of engineering change 2 (``kunming-eco2``: cells added, removed, resized
       and moved, each at most 0, and base layers kept), with the change's gates bound to
       spares of ``u_spi``'s own clusters by ``scripts/spare_binding.py``; release runs
       "release-2.1" and "release-2.1b"
   * - DR-23
     - A new sticky status bit needs a spare flop. Moving its clock pin from a tie to a
       ``clk`` leaf adds an unbalanced sink to the frozen clock tree, and a plain flop off
       the chains breaks full scan.
     - serious
     - Spare flops are scan flops with reset, stitched into their region's chain and
       clocked from a ``clk`` leaf when the tree is built. A change rewires their D, Q and
       reset only.
     - ``make scan-flush`` through all eight chains with the spare flops on them; clock
       report of the spare flops' sinks; ``make check-floorplan``; all three passed in the
       release run "release-2.0"
   * - DR-24
     - The revision's unused tie partner has no load, so synthesis deletes it, and the
       layout's tie-fanout repair replaces every tie cell that is not kept. Each bit ends
       as a lone tie at the read multiplexer and cannot be stepped in metal. The same
       repair splits each cluster's tie into one cell per input.
     - serious
     - The revision's eight tie cells and the clusters' ties are kept, and placed and fixed
       before global placement, the revision's as abutting pairs.
     - Layout check of the revision pairs (``scripts/metal_revision.py``), seen failing on
       a netlist with a folded constant; ``make revision-gatesim`` on the routed netlist
       with one bit's net moved to its partner, reading the stepped ID; both passed in the
       release run "release-2.0"
   * - DR-25
     - A cluster of 14 cells, with 2% of the small units (``u_mode``, ``u_monitor``,
       ``u_spi``, ``u_clkrst``) being 4 to 16 cells, cannot take a change that needs three
       XOR2 or five flops there.
     - minor
     - Clusters of about 20 cells with a mix from the units' own cell counts, and at least
       four clusters in each shared guide.
     - Spare count by unit and type in the specification, section Floorplan, held by
       ``make check-floorplan`` (passed in the release run "release-2.0")
   * - DR-26
     - No spare antenna diode: a rerouted net that breaks the antenna rule gets a new diode
       from the stock repair, which is a new cell.
     - minor
     - One antenna diode in each cluster. An antenna fault of a metal-only change is mended
       by a layer change or by that diode.
     - Antenna check of engineering change 2's routing session and the sign-off's antenna
       check of its chip, both with no fault, so neither a layer change nor a diode was
       needed and the diode's use is not shown; release runs "release-2.1" and "release-2.1b"
   * - DR-27
     - Stepping revision bit 0 by moving its net to the tie-high cell leaves the tie-low
       cell with no connected pin. The netlist writer then writes it without pins, the
       reader drops it, and the frozen check counts one cell removed against a goal of 0.
     - serious
     - The pair's nets are swapped: the bit's net onto the tie-high cell, the open net
       onto the tie-low cell.
     - Frozen check of the change (cells removed 0); ``scripts/metal_revision.py --expect
       1``, which also fails on a tie cell whose output is on no net (seen failing on such a
       DEF); ``make revision-gatesim`` reading 0x4B4D0201 from the changed chip's netlist;
       release runs "release-2.1" and "release-2.1b"
   * - DR-28
     - Destroying the wires of the changed nets and routing incrementally also reroutes
       neighbours and clock wires, even when marked fixed. Engineering change 1 counted 908
       nets rerouted and moved the clock-pin slew; here no cell can mend a moved clock wire,
       with 0.042 ns of hold margin.
     - serious
     - The changed nets are routed in a session of their own with every other net, the
       clock nets included, held as special wiring, and their wires are spliced into the
       patched DEF.
     - Frozen check of the change (nets rerouted against 75, set from the binding; clock
       tree kept); the splice's check that every other net's entry equals release 2.0's;
       sign-off timing and clock-pin slew of the change; release runs "release-2.1" and "release-2.1b"
   * - DR-29
     - The spares, their tie nets and the revision cells carry dont_touch, so the first
       reconnection of a bound spare stops with an error, and lifting it on the cell alone
       still fails on the tie net.
     - minor
     - The stage lifts dont_touch on the bound cells, the bit 0 pair and the nets whose pins
       change, and sets it again on the unused spares.
     - The stage's run (``flow/metal_patch.tcl``); floorplan check of the unused spares on
       the changed chip with the binding (``--binding``, seen failing on a used spare that
       the binding does not list); release runs "release-2.1" and "release-2.1b"
   * - DR-30
     - The GPIO run sets WDOG to 300, so the watchdog expires once the cores stop. With the
       change IRQ bit 4 is set and ``fault_irq`` stays high, and the run's check that IRQ
       reads 0 after clearing bit 2 fails on RTL and netlist.
     - minor
     - The bench patch brings the IRQ checks to five bits; the GPIO run expects bit 4 and
       clears it.
     - ``test=gpio,wdog_irq,case=gpio`` of the patched bench on the patched RTL and, in the
       sign-off's gatesim, on the changed chip's netlist; release runs "release-2.1" and "release-2.1b"
   * - DR-31
     - The requirements set the core area by 50% utilization at RTL freeze, and the floorplan
       check stopped on any other target and on a utilization above the placement density of
       0.62, so every landing of the compact die at 65% would fail it.
     - serious
     - The 50% rule holds for releases 1.0 to 2.1, which are rebuilt from commit 1543087. The
       compact die's floorplan settings set 65%, and the check takes each chip's target from
       the settings it is given.
     - Floorplan check on the compact die's placed and routed DEFs (floorplan utilization 0.649
       against 0.65, layout 0.722), seen failing on a target of 0.50; runs compact-7 and
       release-3.0; integration notes and README naming both chips
   * - DR-32
     - A turned tag feeds its array over 64 VDDARRAY pins 45.5 to 64.4 µm from the pin edge. A
       strap over the VDD band alone misses all of them on four macros, and the global
       connection ties them to VDD on paper.
     - serious
     - Each turned tag gets its own TopMetal1 straps, a VDD strap over each band and VSS straps
       beside them, and a via stack on every supply pin that a strap of its net crosses.
     - ``make turned-supply``: 200 of 200 supply pins reached on each turned tag, on the grid
       and the routed DEF (compact-7, release-3.0); with the strap over the VDD band alone it
       failed with 128 pins unreached and the grid's connectivity check failed too; grid, IR
       drop and LVS of sign-off runs compact-record and release-3.0
   * - DR-33
     - The voter and ``u_mode`` in the notch and the gap below it stand at a density of 1.21,
       the SPI registers in a 547 by 60 µm strip at 0.89, while the upper channel holds no unit.
     - serious
     - The voter and ``u_mode`` also take the channel's top 230 µm, and the monitor and SPI
       registers the gap's wings and the channel below the voter.
     - Floorplan run compact-7: ``u_voter`` 0.593, ``u_spi`` 0.575, ``u_monitor`` 0.569,
       ``u_mem`` 0.495, ``u_clkrst`` 0.131; floorplan check, every unit 100% inside its fence or
       guide (compact-7, release-3.0)
   * - DR-34
     - At about 2% and at least one cluster, ``u_spi`` (1,510 logic cells) would get one
       cluster, where change 2 bound two AND2 and two A21O, so a change of that size would no
       longer fit in metal.
     - serious
     - At least four clusters in each shared guide, one for ``u_clkrst``, which may also bind
       to the memory port's clusters beside it.
     - Cluster count by unit in the floorplan check (42 clusters, four in each shared guide);
       ``make spare-trial``, change 2's logic file bound onto the compact die's ``u_spi``
       clusters without a layout change: 10 of 10 (compact-7, release-3.0)
   * - DR-35
     - No cluster fits the 50 µm channel of a turned pair and clusters keep 40 µm from every
       macro, so a capture register in a channel stands far from every cluster and would fail
       a 200 µm bound.
     - serious
     - The 200 µm bound holds for registers outside the SRAM pairs' channels, and the channels'
       registers are listed with their distance. The 50 µm between a turned tag pair and its
       data pair is a placement blockage for the same reason.
     - Floorplan check's register-to-cluster report: farthest register outside the channels
       139.9 µm (``u_cpu2``), 236, 238 and 270 channel registers listed (compact-7); seen
       failing on clusters moved in an edited DEF
   * - DR-36
     - Both dies read ID 0x4B4D0201, and the next metal-only change on either would read
       0x4B4D0202, so software could not tell which fixes a chip carries.
     - minor
     - The compact die's changes step the revision with bit 3 set (first 0x4B4D0209), release
       2.1's base counts on from 2. At release 3.0 the ID alone does not tell the dies apart,
       which is listed.
     - ``make revision-gatesim`` with bit 3 moved reading 0x4B4D0209 (compact-7, release-3.0);
       integration and release notes
   * - DR-37
     - The revision runs of release 2.1 (unmoved 0x4B4D0200, bit 0 moved 0x4B4D0201, bit 3
       moved 0x4B4D0208) fail on a die drawn at revision 1.
     - minor
     - Runs unmoved 0x4B4D0201, bit 1 moved 0x4B4D0203, bit 3 moved 0x4B4D0209; the revision
       check expects revision 1.
     - ``make revision-gatesim`` and ``make metal-revision`` on the placed netlist in CI and on
       the routed netlist (compact-7, release-3.0)
   * - DR-38
     - A turned tag's signal pins are 0.26 µm Metal2 squares under a Metal3 obstruction over
       the whole macro, left only by a horizontal Metal2 stub, with 79 pin pairs 0.51 µm
       apart, and global routing does not judge pin access.
     - minor
     - Pin access is judged on the turned pairs at the first routed run; an unrotated
       floorplan is designed if it fails, and the goal on the die stands.
     - The router's pin access of every cell (no pin without an access point) and the detailed
       route of compact-2 and compact-7, which routed every net of the four turned tags with 0
       markers, no open and no message of a pin without an access point
   * - DR-39
     - Dual mode, ``lw x5,0x10(x11); lw x6,0x20(x11)`` from a device that returns a new
       value at each read, with a retire fault on the first load: the group's read of
       0x9000_0020 starts before the verdict on the first load and replaces its kept read,
       so after the rollback 0x9000_0010 is read from the device again and the store of
       ``x5`` carries the second value. Triple mode without majority does the same.
     - serious
     - A group read of another uncached address waits from the start of the kept read's
       bus read or replay until its load is accepted or the cores restart after a
       checkpoint. ``u_cpu0`` alone has no verdicts and never waits.
     - ``test=replay,replay_pair,case=replay`` (failed on release 3.0's RTL: 0x9000_0010
       read 2 times)
   * - DR-40
     - A store-queue pointer parity error of a lockstep member starts its recovery, but
       IRQ bit 0, DISAGREEn and EVENTS stay 0, so the fault-rate monitor misses the event.
     - serious
     - The error is reported on ``disagree_event`` as a disagreement of the failing core
       alone.
     - ``test=inject,queue_pointer,case=inject`` (failed on release 3.0's RTL: IRQ
       0x00000000)
   * - DR-41
     - ``spi_cs_n`` falls while ``rst_n`` is low and the frame's clocks follow the
       release: the frame logic is released by ``rst_n`` with ``spi_cs_n`` low, at any
       ``spi_sck`` phase, so the bits after the release are decoded as a frame of their
       own and can write any register (WDOG read 0x00123456).
     - serious
     - The frame logic is released only once ``spi_cs_n`` has been seen high after the
       reset, through a synchronizer on ``clk`` and ``frame_allowed``. A frame that
       begins in the first cycle after the reset is released within one ``clk`` period of
       its falling ``spi_cs_n``.
     - ``test=spi,spi_reset`` (failed on release 3.0's RTL: WDOG read 0x00123456);
       sign-off crossings check
   * - DR-42
     - Release 3.0 sets its core by 65% utilization against the requirements' 50%, and its
       floorplan check compared the floorplan with the flow's own setting, so it passed
       whatever the setting was.
     - serious
     - The chip returns to release 2.1's outline, floorplan and guides at 50%, with the core
       sized from the synthesized cells and the macros alone (0.500, 0.504 with the spares),
       and the floorplan check holds the setting and the floorplan to 0.50 again.
     - CI floorplan check (seen failing on a setting of 0.65); release run "release-3.1",
       run record "Repaired chip"
   * - DR-43
     - The timing repair after the tree may size and move a register that placement left
       within 200 µm of its unit's clusters beyond that reach: an I-cache capture register of
       ``u_cpu1`` moved 53 µm to 200.8 µm (run repair-8), and the floorplan check of the
       routed chip failed.
     - minor
     - The repairs after the tree and at global route put back every register that was
       within reach before them and is not after, and legalize.
     - Floorplan check of the routed chip in ``make signoff`` (failed on repair-8, 0 misses
       on release run "release-3.1", farthest register outside channels and slots 194.7 µm)
   * - DR-44
     - A store-queue pointer parity error in a core that runs alone (independent mode, and
       ``u_cpu2`` in dual mode) leaves its queue offering no head for good. Its stores
       never leave, it never becomes idle, nothing reports the error, and a later
       override waits for a checkpoint that never comes (STATUS 0x0000067C for 200,000
       cycles).
     - serious
     - The core stops as at an illegal instruction: it empties its whole queue, sweeps its
       tag valid bits and sets IRQ bit 2, and it restarts from the shadow state when a
       later mode makes it a group member.
     - ``test=inject,queue_pointer,queue_alone,case=inject`` (failed on release 3.1's RTL)
