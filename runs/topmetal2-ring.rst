TopMetal2 ring spacing
======================

A check of release 3.2's GDS against the kit's rules, beyond those that the sign-off runs,
reported two places that break rule TM2.bR, which asks for 5 µm beside a TopMetal2 line wider
than 5 µm over a parallel run of more than 50 µm::

  kunming:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of
  more than 50.0 um, is 5.0 um' at (1194.48, 330.48) in kunming, (1194.48, 2054.70) in kunming

The sign-off's DRC runs the kit's main and extra rules, which leave the recommended ones out, so
release 3.2 passed it with these two places in the GDS.

Cause
-----

Both markers lie in the core ring. Its TopMetal2 lines run along the south and north sides of
the core, 8 µm wide, with 3 µm between the VDD and the VSS line over 1,720.8 µm (x 334.08 to
2,054.88 µm). The gaps are at y 328.98 to 331.98 µm and 2,053.2 to 2,056.2 µm, and the markers'
points are their middles. The TopMetal1 lines on the west and east sides have the same sizes,
but the kit has no such rule for TopMetal1.

Fix
---

The ring's TopMetal2 lines are now 7 µm wide and 5 µm apart, and the TopMetal1 lines keep 8 µm
and 3 µm. A TopMetal2 spacing of 5 µm with 8 µm lines would take 25 µm beside the core, more
than the 24 µm that the die allows between the core and the south pads (23.98 µm as placed).
With 7 µm lines both rings take 23 µm, as before, and the outer TopMetal2 line keeps its outer
edge at y 320.98 µm. Only shapes on TopMetal1 and TopMetal2 change (the ring, the ends of the
TopMetal1 straps, the vias between the two layers and the supply pins), so placement, the clock
tree and every signal net come out as before.

The sign-off now also runs an own rule deck for TM2.bR beside the kit's (``[decks] own`` in
``signoff/kunming.toml``, ``signoff/rules/topmetal2_wide.drc``). It was seen to fail on release
3.2's GDS, rebuilt byte for byte from commit ec60754 on this machine (run rebuild-3.2), with 4
markers: the two gaps above, each found from both of its lines. On three test layouts of two
8 µm lines 100 µm long it gave markers for a 3 µm gap and none for a 5 µm gap, and none for a
3 µm gap over 40 µm.

Results
-------

Run ring-space is the working tree with the new ring (commit f8c2e03 and the bench check of
commit 1681e8e), laid out from synthesis, with the project's checks and the sign-off command's
whole run with ``--record`` (41 min 47 s). Its placed cells and the routed DEF's components and
signal nets equal those of release 3.2, and the project's checks gave release 3.2's figures.
The sign-off command gave SIGNOFF OPEN with 27 checks passing, and only the three rows of
``signoff/pending`` open; the record was written, not compared. Its DRC check ran the own deck
beside the kit's 863 rules::

  PASS  drc          4 of 4 items passed, 2503 s
    own/topmetal2_wide   1 rules ran
    deck                 ran 863 KLayout rules, density
  PASS  ir           2 of 2 items passed, 1502 s
    drop/VDD             0.229 % (at most 3), 2.75 mV
    drop/VSS             0.19325 % (at most 3), 2.32 mV

The kit's own TopMetal1 and TopMetal2 tables, run with its recommended rules on the new GDS,
gave no marker.

=================================== ======================= =======================
Figure                              Release 3.2             ring-space
                                    (release-3.2b)
=================================== ======================= =======================
TM2.bR, own deck                    4 markers (rebuild-3.2) 0
TM2.bR, as reported above           2 places                not run
TM2.bR, kit tables, recommended     not run                 0
sign-off DRC, main and extra rules  clean                   clean
static IR drop, VDD                 0.23%                   0.229%
setup, func, slow / typ / fast      +0.038 / +0.458 /       +0.038 / +0.458 /
                                    +0.555 ns               +0.555 ns
hold, every mode and corner         +0.038 ns               +0.038 ns
wire, vias                          5.573 m, 479,858        5.573 m, 479,858
power on the workload               82.3 mW                 82.3 mW
=================================== ======================= =======================

The kit's deck was not run in full with its recommended rules on either GDS here. The sign-off
runs its main and extra rules, and the own deck adds TM2.bR alone. The other recommended rules
of the kit cover pads, MIM capacitors and npn transistors; of these the chip has only the kit's
pads, whose bond pad against the I/O cell the sign-off notes and does not count (Pad.fR).

Bench check of the retire rate
------------------------------

The same report gave a one-line fault in the load-use interlock of ``rtl/cpu.sv`` that passed
every test in CI: ``e_valid || e_load && ...`` in place of ``e_valid && e_load && ...``. It stalls
D behind every valid instruction in E, so each stream retires about one instruction every two
cycles. The bench printed the rates and left them to the sign-off's goals, which CI does not
run. In the simulator, on a copy of the RTL with the fault, release 3.2's bench passed all 12
runs of the bench list (run load-use-fault-old-bench). The workload run now fails a stream that
retires fewer than 950 instructions per 1,000 cycles, and on the same copy it failed (run
load-use-fault-new-bench)::

  hart 0: 1059 instructions in 2135 cycles
  BENCH FAIL hart 0 in independent mode retired 1059 instructions in 2135 cycles, fewer than
  950 per 1,000 at 101932.1 ns, cycle 12231
  FIGURE retire_pkc_independent 1488
  BENCH FAIL 3 errors in workload

On the RTL as it is, each stream retires 1,059 instructions in 1,093 cycles, and the sign-off's
bench passed all 16 runs with the check in runs ring-space and release-3.3. The RTL was not
changed.

Release run
-----------

Run release-3.3 is ``make signoff`` on a clean checkout of commit d5f3a41 beside the locked
limits, with an empty build folder, at eight threads. It took 54 min 16 s, 39 min 20 s of it in
the sign-off command, and its placed and routed DEF and its GDS equal ring-space's byte for
byte. Every recorded figure passed the record check against ring-space's row::

  PASS  drc          4 of 4 items passed, 2343 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN kunming (not signed off): 28 passed; open: routing, electrical, constrained;
  not applicable: frozen, levels, faults

After the release run the own deck's sizes were written as named values, with no change to the
rule. The deck gave the same markers on the test layouts and none on release 3.3's GDS, and the
sign-off command's DRC check alone on that layout passed with it (run drc-recheck, 1977 s)::

  PASS  drc          4 of 4 items passed, 1977 s
    own/topmetal2_wide   1 rules ran
