Runs
====

Each row is a run that reached the named stage. Slack is between registers at the slow corner
with 5% OCV and 0.25 ns setup uncertainty; hold is the worse of the slow and fast corners.
Before the clock tree, hold and the forwarded clock's latency are not meaningful. Overflow is
global routing's (none means that every edge kept free tracks); DRC is the router checker's
marker count.

=========================== ============ ========== ========== ======= ======== ===== ==================
Run                         Stage        WNS (ns)   TNS (ns)   Hold    Overflow DRC   Area
=========================== ============ ========== ========== ======= ======== ===== ==================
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
clock-tree-by-loads         clock tree   +0.25      0.00       -0.17   n/a      n/a   58% of the core
memory-bus-window           routed       -0.20      n/a        -0.04   none     0     die 2,390 µm
release-1.0                 sign-off     -0.17      -0.17      +0.06   none     0     die 2,390 µm
=========================== ============ ========== ========== ======= ======== ===== ==================

WNS and TNS are between registers; the first sign-off row's hold is the scan-shift miss in the
SPI registers, and the sign-off rows' DRC count is the kit deck's. The rows from
corrected-port-model on are the sign-off command's figures, apart from clock-tree-by-loads,
which is the flow's own at the clock tree stage with placement estimates. Paths at the pins
are given in each record. The records port-nets-and-top-layer and scan-falling-edge-flop
decided checks rather than a layout and have no row.
