Runs
====

Each row is a run that reached the named stage. Slack is between registers at the slow corner
with 5% OCV and 0.25 ns setup uncertainty; hold is the worse of the slow and fast corners.
Before the clock tree, hold and the forwarded clock's latency are not meaningful. Overflow is
global routing's (none means that every edge kept free tracks); DRC is the router checker's
marker count.

=========================== ============ ========== ========== ======= ======== ===== ===========================
Run                         Stage        WNS (ns)   TNS (ns)   Hold    Overflow DRC   Area
=========================== ============ ========== ========== ======= ======== ===== ===========================
first-synthesis             synthesis    n/a        n/a        n/a     n/a      n/a   36,775 logic cells
store-queue-depth           synthesis    n/a        n/a        n/a     n/a      n/a   34,522 logic cells
first-placement             placement    -5.53      n/a        n/a     n/a      n/a   56% of the core
group-hit-registers         placement    -4.94      n/a        n/a     n/a      n/a   56% of the core
unit-named-cells            placement    +0.66      0.00       n/a     n/a      n/a   56% of the core
store-queue-two-entries     placement    +0.66      0.00       n/a     n/a      n/a   55% of the core
reset-sync-out-of-scan      placement    -0.03      n/a        n/a     n/a      n/a   55% of the core
first-routed-chip           routed       +0.03      n/a        +0.03   none     4,286 die 2,380 µm
routed-after-ring-margin    routed       -0.08      n/a        +0.04   none     0     die 2,390 µm
first-signoff               sign-off     -0.08      n/a        -0.31   none     11    die 2,390 µm
corrected-port-model        sign-off     -0.08      n/a        -0.31   none     n/a   die 2,390 µm
bus-release-1               clock tree   n/a        n/a        n/a     n/a      n/a   stopped, ODB-1200
bus-release-2               global route -0.10      n/a        -1.64   none     n/a   stopped at the gate
bus-release-3               clock tree   +0.58      0.00       -0.07   n/a      n/a   stopped, no cause recorded
bus-centred-1               global route -0.34      n/a        -0.33   none     n/a   stopped at the gate
bus-centred-2               routed       -0.01      n/a        +0.01   none     0     stopped at finish
bus-centred-3               routed       +0.08      n/a        -0.02   none     0     stopped in the ECO
clock-tree-by-loads         clock tree   +0.25      0.00       -0.17   n/a      n/a   58% of the core
memory-bus-window           routed       -0.20      n/a        -0.04   none     0     die 2,390 µm
release-attempt-1           routed       +0.45      0.00       +0.06   none     0     stopped in make
release-1.0                 sign-off     -0.17      -0.17      +0.06   none     0     die 2,390 µm
eco-trials-on-release       sign-off     -0.14      -0.14      n/a     none     n/a   not kept
signoff-parasitics          sign-off     -0.17      n/a        +0.06   none     n/a   release 1.0 layout
shared-guides-1             routed       +0.29      n/a        -0.15   none     0     stopped in the ECO
shared-guides-2             routed       +0.46      0.00       +0.05   none     0     read window -1.10
shared-guides-3             routed       +0.46      0.00       +0.07   none     0     scan_en tree slew
shared-guides-4             sign-off     +0.26      0.00       +0.07   none     n/a   slack, clocks only
release-1.1                 sign-off     +0.26      0.00       +0.07   none     0     die 2,390 µm
eco1-first                  patch stage  +0.46      0.00       +0.07   none     0     1,313 nets rerouted
eco1-congestion             patch stage  n/a        n/a        n/a     none     0     about 1,310 rerouted
eco1-first-nets             sign-off     +0.26      0.00       +0.07   none     n/a   908 rerouted, kept
eco1-held                   patch stage  n/a        n/a        n/a     n/a      n/a   stopped, DRT-0073
eco1-held-near-pins         patch stage  n/a        n/a        n/a     none     n/a   about 867 rerouted
rebuild-1.2                 patch stage  +0.46      0.00       +0.07   none     0     working tree, DEFs repeated
release-1.2-first           sign-off     +0.26      0.00       +0.07   none     0     bus plan rounding, stopped
release-1.2                 sign-off     +0.26      0.00       +0.07   none     0     die 2,390 µm, change 1
spares-first-route          routed       +0.41      0.00       +0.01   none     0     clock slew 172 ps, stopped
spares-reset-on-ties        placement    n/a        n/a        n/a     n/a      n/a   spare resets on ties, stopped
spares-sync-placement       clock tree   n/a        n/a        n/a     n/a      n/a   leaf of 940 µm, stopped
spares-cluster-diameter     clock tree   n/a        n/a        n/a     n/a      n/a   leaf of 840 µm, stopped
spares-leaf-cut-sram        clock tree   n/a        n/a        n/a     n/a      n/a   ODB-0370, failed
spares-leaf-cut-tree-only   clock tree   n/a        n/a        n/a     n/a      n/a   leaf rebuilt, stopped
spares-leaf-cut             routed       +0.53      0.00       +0.03   none     0     SRAM pin slew, sign-off
spares-leaf-cut-signoff-1   sign-off     n/a        n/a        n/a     none     n/a   netlist names, failed
spares-leaf-cut-signoff-2   sign-off     n/a        n/a        n/a     none     n/a   SRAM pin slew 0.815 ns
spares-routed               routed       +0.50      0.00       +0.04   none     0     990 spare cells
spares-routed-signoff       sign-off     +0.14      0.00       +0.04   none     0     die 2,390 µm, 990 spares
spares-net-names            clock tree   n/a        n/a        n/a     n/a      n/a   equal to spares-routed
spares-head                 routed       +0.50      0.00       +0.04   none     0     final DEF equal, e1098e1
release-2.0                 sign-off     +0.14      0.00       +0.04   none     0     die 2,390 µm, tag v2.0
eco2-no-access              metal stage  n/a        n/a        n/a     n/a      n/a   stopped, DRT-0073
eco2-read-strobe            metal stage  +0.50      0.00       +0.04   none     0     fanout 9, one net
eco2-stage                  metal stage  +0.50      0.00       +0.04   none     0     24 nets rerouted, kept
eco2-trial                  sign-off     +0.14      0.00       +0.04   none     0     14 checks, no bench, GDS
release-2.1                 sign-off     +0.14      0.00       +0.04   none     0     record failed, no row
eco2-record                 sign-off     +0.14      0.00       +0.04   n/a      n/a   9 checks, row recorded
release-2.1b                sign-off     +0.14      0.00       +0.04   none     0     both chips OPEN, tool rows
binding-reader              metal stage  +0.50      0.00       +0.04   none     0     DEF equal to release-2.1b
merged-sources              sign-off     n/a        n/a        n/a     n/a      n/a   lock to mutants, 5 passed
compact-1                   global route -0.38      -4.16      -0.35   278      n/a   die 2,190 µm, stopped
compact-2                   routed       +0.06      0.00       +0.09   262      0     stopped at the fill check
compact-3                   global route n/a        n/a        n/a     136%     n/a   stopped, GRT-0232
compact-4                   global route -0.31      n/a        +0.09   241      n/a   stopped at the gate
compact-4-route             ECO          -0.35      n/a        +0.01   n/a      0     outside the flow
compact-5                   global route -0.63      n/a        +0.03   n/a      n/a   stopped at the gate
compact-6                   global route -0.63      n/a        +0.03   n/a      n/a   outside the flow
compact-7                   routed       +0.03      0.00       +0.03   584      0     GatPoly 13.2%, then 15.8%
compact-record              sign-off     n/a        n/a        n/a     n/a      n/a   placement check failed
compact-8                   routed       +0.02      0.00       +0.01   289      0     die 2,190 µm
compact-8-record            sign-off     +0.02      0.00       +0.01   n/a      913   DRC only failed
compact-9                   routed       +0.02      0.00       +0.01   289      0     fill of every row segment
release-3.0                 sign-off     +0.022      0.00       +0.009   289      0     OPEN, tool rows only
shared-procs                scan swap    n/a        n/a        n/a     n/a      n/a   equal to release-3.0
bench-old-rtl               sign-off     n/a        n/a        n/a     n/a      n/a   3 new tests fail, 13 of 16
repair-1                    scan swap    n/a        n/a        n/a     n/a      n/a   stopped, clock guide narrow
repair-2                    global route -0.51      n/a        +0.09   none     n/a   stopped at the gate
repair-3                    global route -0.56      n/a        +0.08   none     n/a   stopped at the gate
repair-4                    routed       +0.43      0.00       +0.07   none     0     die 2,400 µm, old RTL
repair-5                    global route -40.56     n/a        +0.09   none     n/a   stopped, spi_cs_n path
repair-6                    sign-off     +0.175     0.00       +0.061  none     0     FAIL: sdc, goals
repair-7                    routed       -0.03      n/a        +0.05   none     0     die 2,390 µm, read window
repair-8                    routed       +0.18      0.00       +0.05   none     0     die 2,390 µm
repair-8-timing             sign-off     +0.024     0.00       +0.048  n/a      0     6 checks, tool rows open
repair-9                    sign-off     +0.009     0.00       +0.026  n/a      0     OPEN, pending rows only
release-3.1                 sign-off     +0.009     0.00       +0.026  n/a      0     OPEN, pending rows only
release-3.1-lock            sign-off     n/a        n/a        n/a     n/a      n/a   lock 2 of 2 passed
reach-rounds                routed       +0.42      0.00       +0.03   none     0     equal to release-3.1
rtl-mend-bench              sign-off     n/a        n/a        n/a     n/a      n/a   16 of 16 bench runs
rtl-mend-fast               sign-off     n/a        n/a        n/a     n/a      n/a   coverage, mutants passed
sdc-try                     sign-off     +0.175     n/a        +0.061  n/a      n/a   constrained failed
rebuild-3.1                 routed       +0.42      0.00       +0.03   none     0     equal to release-3.1
queue-alone-bench           sign-off     n/a        n/a        n/a     n/a      n/a   16 of 16 bench runs
bench-old-rtl-2             sign-off     n/a        n/a        n/a     n/a      n/a   queue_alone fails, 15 of 16
queue-stop-1                routed       +0.16      0.00       +0.04   none     0     die 2,390 µm, 1 antenna net
queue-stop-1-record         sign-off     n/a        n/a        n/a     n/a      n/a   antenna failed, stopped
queue-stop-2                sign-off     +0.038     0.00       +0.038  n/a      0     OPEN, pending rows only
release-3.2                 routed       +0.16      0.00       +0.04   none     0     equal to queue-stop-2, ended
eco-procs                   routed       +0.16      0.00       +0.04   none     0     equal to queue-stop-2
release-3.2b                sign-off     +0.038     0.00       +0.038  n/a      0     OPEN, pending rows only
load-use-fault-old-bench    simulation   n/a        n/a        n/a     n/a      n/a   12 of 12 bench runs passed
load-use-fault-new-bench    simulation   n/a        n/a        n/a     n/a      n/a   workload run failed
workload-new-bench          simulation   n/a        n/a        n/a     n/a      n/a   passed, 2,907/1,938/969
rebuild-3.2                 routed       +0.16      0.00       +0.04   none     0     equal to release-3.2b
ring-pdn-trial              power grid   n/a        n/a        n/a     n/a      n/a   ring shapes only differ
ring-space                  sign-off     +0.038     0.00       +0.038  n/a      0     OPEN, pending rows only
kit-topmetal-tables         DRC          n/a        n/a        n/a     n/a      0     ring-space's GDS
release-3.3                 sign-off     +0.038     0.00       +0.038  n/a      0     OPEN, pending rows only
drc-recheck                 sign-off     n/a        n/a        n/a     n/a      0     drc passed, own deck too
=========================== ============ ========== ========== ======= ======== ===== ===========================

WNS and TNS are between registers; the first sign-off row's hold is the scan-shift miss in the
SPI registers, and the sign-off rows' DRC count is the kit deck's. The sign-off rows
are the sign-off command's figures; the others are the flow's own, and for the runs stopped at
global route they are the gate's worst over all endpoints, pins included. Paths at the pins
are given in each record. The runs that stopped are in the record closure-iterations, the ECO
trials in release-1.0; port-nets-and-top-layer and scan-falling-edge-flop decided checks
rather than a layout and have no row. The row signoff-parasitics times the release 1.0 layout
again with the flow's new extraction (equal to sign-off's); the rows shared-guides-1 to -4 are
in the record shared-unit-guides, the first with the figures at the start of its ECO, over all
endpoints. The rows eco1-* are runs of the patch stage of engineering change 1 on release 1.1's
routed database (record eco1); eco1-first-nets is the kept one, with the sign-off command's
figures from a run without DRC and LVS, and the held runs were stopped or not kept. The rows
rebuild-1.2 (the working tree's ``make eco1`` of the same sources, 23 min 51 s, whose final
DEFs the release runs repeated byte for byte; flow figures), release-1.2-first and release-1.2
are in the record release-1.2; their figures are the patched chip's. The rows spares-* are the
working tree's layouts of release 2.0 (record release-2.0), with the flow's figures, and
spares-routed-signoff is the sign-off command's run on the last of them; their hold is the fast
corner's. The row spares-head is the working tree's rerun from the scan swap with the flow of
commit e1098e1, and release-2.0 the release run on a clean checkout of that commit (record
release-2.0), whose layout equals spares-routed's byte for byte.
The rows eco2-* are runs of the metal-only stage of engineering change 2 on release 2.0's
routed database (record eco2), with the flow's figures: eco2-no-access stopped in its routing
session on a spare pin without an access point, eco2-read-strobe tapped a net that then drove 9
loads, and eco2-stage is the kept binding, whose sign-off run without the bench, gatesim, DRC,
LVS, power and the record is eco2-trial. The row eco2-record is not a layout: it is the
sign-off run that wrote the changed chip's figures into runs/signoff.csv after the release run.
The row release-2.1 is the release run on a clean
checkout of commit e2cb16d (record eco2), with the changed chip's figures, and release-2.1b the
second release run, on a clean checkout of commit 1543087, which holds the record row; its
layouts equal release-2.1's byte for byte. The release-2.1 row first gave the typical corner's
setup (+0.50) in place of the slow corner's. The row binding-reader is the stage run again with
one binding reader after the release (record eco2), with the flow's figures, as eco2-stage.
The rows compact-* are the layouts of the compact die of release 3.0 (record compact-die), with
the flow's figures: WNS at the slow corner, hold the worse corner's, and overflow the count of
global routing's edges short of tracks at its last pass (compact-3 stopped at its first pass at
136% of the tracks near the foot of the channel). compact-1's figures are those of its clock
tree stage. compact-4-route and compact-6 were run outside the flow on the databases of compact-4
and compact-5. compact-record is the sign-off command's run on compact-7: its placement
check failed, and it was stopped during DRC, after LVS, IR drop and the macro check had passed.
The row compact-9 is compact-8 with every row segment filled, and release-3.0 the release run
on a clean checkout of commit fbd42dc (record compact-die), with the sign-off command's figures;
its layout equals compact-9's byte for byte.
The row merged-sources is the sign-off command's lock, design, bench, coverage and mutant checks
on the sources with engineering change 2 merged (record compact-die); compact-8-record is its
whole run with ``--record`` on compact-8, whose DRC column counts the kit deck's markers (853
NW.b, 60 pSD.b); shared-procs reran the scan swap stage, the spare access session and change 2's
metal-only stage with the layout scripts' shared procs after the release, each equal to the
release's or release-2.1b's result.
The rows bench-old-rtl and repair-* belong to the record repair (the mended RTL and the return
to 50% utilization). bench-old-rtl is the sign-off command's bench run of the new tests on
release 3.0's RTL. repair-1 to repair-4 lay out release 3.0's RTL on the 50% floorplan, repair-5
on the mended RTL; repair-6 is the sign-off command's whole run on the 2,400 µm die with its
figures, and repair-7 and repair-8 are the 2,390 µm die with the flow's figures, WNS between
registers (repair-7 missed by 0.029 ns at a memory bus input pin). repair-8-timing is the sign-off
command's placement, antenna, slack, clocks, electrical and routing checks on repair-8, with its
figures over all endpoints; the floorplan check of its routed chip failed on one register 200.8 µm
from its clusters. repair-9 is repair-8 rebuilt from the tree onwards with registers kept within
reach, and the sign-off command's whole run on it with ``--record``, with its figures over all
endpoints. release-3.1 is the release run on a clean checkout of commit 4b6e0a0, with the
sign-off command's figures; its layout equals repair-9's byte for byte. release-3.1-lock is the
sign-off command's lock check alone on a checkout of the same commit beside the locked limits,
since the release run's checkout had none beside it. reach-rounds is the layout rebuilt from
synthesis after the register-reach step's scripts were tidied (commit after 6b0995e), with the
flow's figures; its placed and routed DEF and its GDS equal release-3.1's byte for byte.
The rows rebuild-3.1, queue-alone-bench, bench-old-rtl-2, queue-stop-1, queue-stop-1-record,
queue-stop-2, release-3.2, eco-procs and release-3.2b belong to the record stopped-core (the core that stops at
its own queue pointer error).
rebuild-3.1 is commit fa22e9a laid out from synthesis on a new machine, with the flow's figures;
its placed and routed DEF and its GDS equal release-3.1's byte for byte. queue-alone-bench is the
sign-off command's bench run on the mended RTL with the new test, before the RTL was committed.
bench-old-rtl-2 is the sign-off command's bench
run on release 3.1's RTL with the current bench. queue-stop-1 is the chip laid out again from
synthesis on the mended RTL, with the flow's figures; queue-stop-1-record is the sign-off
command's recording run on it, whose antenna check failed and which was stopped during DRC.
queue-stop-2 is queue-stop-1 with the ECO stage and the stages after it run again with the
antenna diodes, and the sign-off command's whole run on it with ``--record``, with its figures
over all endpoints. release-3.2 is ``make signoff`` on a clean checkout of commit 77053b5, with
the flow's figures: its placed and routed DEF and its GDS equal queue-stop-2's byte for byte, and
the session ended it before its sign-off command could finish.
eco-procs is the ECO stage run again on queue-stop-2's routed database after its repeated routing
steps became one proc (commit after f93e69b), with the flow's figures. release-3.2b is the
release run on a clean checkout of commit 39c9086, with the sign-off command's figures; its
layout equals queue-stop-2's byte for byte.
The rows load-use-fault-old-bench, load-use-fault-new-bench, workload-new-bench, rebuild-3.2,
ring-pdn-trial, ring-space, kit-topmetal-tables, release-3.3 and drc-recheck belong to the
record topmetal2-ring (the core ring's TopMetal2 spacing, and the bench's check of the retire
rate). The two load-use-fault rows are the simulator's runs of release 3.2's bench and of the
current bench's workload run on a copy of the RTL with a one-line fault in the load-use
interlock, and workload-new-bench is the current bench's workload run on the RTL as it is.
ring-pdn-trial is the power grid stage alone with the new ring, on rebuild-3.2's database, whose
DEF differs from rebuild-3.2's only in TopMetal1 and TopMetal2 shapes, vias between them and the
supply pins. kit-topmetal-tables is the kit's TopMetal1 and TopMetal2 rule tables, recommended
rules on, on ring-space's GDS. drc-recheck is the sign-off command's DRC check alone on
release-3.3's layout after the own deck's sizes were written as named values. rebuild-3.2 is commit ec60754 laid out from synthesis on a new
machine, with the flow's figures; its placed and routed DEF and its GDS equal release-3.2b's
byte for byte, and it is the GDS on which the own TM2.bR deck was seen to fail. ring-space is the
working tree with the new ring and the sign-off command's whole run on it with ``--record``,
with its figures over all endpoints. release-3.3 is the release run on a clean checkout of
commit d5f3a41, with the sign-off command's figures.
rtl-mend-bench and rtl-mend-fast are the sign-off command's bench,
and coverage and mutant checks on the mended RTL with the new tests, before the RTL was committed;
sdc-try its sdc, constrained, exceptions and slack checks of the current constraints on
repair-6's layout.
