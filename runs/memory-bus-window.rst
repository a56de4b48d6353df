Memory bus window at the pins
=============================

With the corrected port model (run record "Timing under the corrected port model") the memory
bus missed at the slow corner on both sides of the pins:

::

  fail setup/func/slow_1p08V_125C: -1.6802 ns, mem_ad[2] to u_mem.u_bus.sampled_data[2]$_DFFE_PN0P_/D
  fail output_hold/func/slow_1p08V_125C: -1.5279 ns, u_mem.u_bus.mem_ad_oe$_DFFE_PN0P_/Q to mem_ad[7]
  fail output_setup/func/slow_1p08V_125C: -0.060279 ns, u_mem.u_bus.mem_we_n$_DFFE_PN1P_/Q to mem_we_n
  fail port_skew/func/slow_1p08V_125C/clk: 0.55463 ns (at most 0.5), u_mem.u_bus.sampled_data[7]$_DFFE_PN0P_/CLK

Causes
------

Read window. The forwarded clock reaches its pin 10.0 ns after the ``clk`` pin, the board adds
16 ns and the input pad 2.6 ns, and the sampling registers were clocked 2.6 ns after the ``clk``
pin, earlier than the mean of the registers. The data are valid for 11 ns, so the sampling edge
can move later.

Output window. After the 0.3 ns of uncertainty and the 5% derates on the two paths from the
common clock buffer, about 1.5 ns of the 3.0 ns window is left for the spread of one output.
The bidirectional pad's disable arc (pad to high impedance) ends about 1.9 ns before its enable
and data arcs, so no placement of a single enable register could hold both inside. A trial with
the timer on the routed chip of the first sign-off run, with a release launched separately from
the enable, gave a window of 0.09 ns for the release through the 30 mA pad, whose two disable
arcs differ by 1.2 ns, against 0.75 ns through the 16 mA pad (0.6 ns). Once every pad had its own
registers, the registers were found to stand 100 to 800 µm from their pads, in the slot of the
memory port (the south core's tag SRAMs sit over the rest of the pad row), which moved each bit
by up to 0.45 ns within the window.

Fix
---

* RTL (``mem_port_bus``, ``pad_bus``): each ``mem_ad`` pad has its own data, drive and release
  register on the launch clock, and its enable is the OR of drive and release; the pads are
  ``sg13g2_IOPadInOut16mA``. Two false paths in the constraints say that the enable rises only
  with the drive register and falls only with the release register, and an RTL assertion holds
  the two equal at every clock edge.
* Layout: the release register's output passes a delay chain of about 1.7 ns; every bus output
  path ends in a delay chain and a buffer next to its register; after the tree, on global
  routes and again in the ECO stage, each chain is lengthened or shortened by one cell until
  its output lies in the middle of its window. The sampling registers are clocked through
  three delay cells and a buffer, about 2.6 ns later at the slow corner, and are listed with
  the ``mem_clk`` forwarding register as clocked apart for pin timing.

Results, from the sign-off timing checks: before on the first sign-off run with the corrected
port model, in between on an intermediate routed chip (the route stage before the region-wise
fill, then the ECO stage of commit f96c3a2, ``signoff run --only slack,clocks,electrical,placement``),
and in the release run (run record "Release 1.0 sign-off"):

=============================== ================ ================ ================
Item                            before           in between       release 1.0
=============================== ================ ================ ================
output hold, slow               -1.53 ns         +0.15 ns         +0.16 ns
output hold, typical / fast     -0.29 / pass     +0.82 / +1.09 ns +0.73 / +0.99 ns
output setup, slow              -0.06 ns         +0.31 ns         +0.19 ns
output setup, typical / fast    pass             +0.49 / +0.60 ns +0.38 / +0.55 ns
read window, slow               -1.68 ns         +0.15 ns         +0.55 ns
port skew of the bus registers  0.555 ns         0.003 ns         0.027 ns
recovery, slow                  -0.026 ns        +0.095 ns        +0.125 ns
=============================== ================ ================ ================

The read window before is the sign-off's figure; the two after are the flow's own, from the
routed chip's report, since the sign-off command gives only the worst setup path of each corner,
which at the slow corner lies in the fault monitor. The window is narrow by nature at the slow
corner: the release path has about 0.35 ns of slack in all, shared between setup and hold.
