Clock tree: leaf buffers kept out of the core fences
====================================================

The first clock tree on the placement with two store-queue entries had a skew of 2.26 ns
on ``clk`` (latency 1.92 to 4.18 ns at the slow corner, largest register slew 562 ps) and
needed 1,359 hold buffers. The tree builder also reported that the rows had little room left
and built for a slew of 150 ps instead of 84 ps.

None of the 1,628 clock cells belonged to a group, and a leaf buffer stood a median 353 µm
(90th percentile 702 µm) from its farthest sink. Cells that the tree and the repairs add join
no group, and the legalizer keeps every cell out of a region whose group it is not in, guides
included. The leaves of the three cores therefore stood in the channels around the fences.

Fix
---

The cell-adding stages open the core fences as guides, so that new cells can stand next to
their sinks. Before each legalization every cell of no group that stands inside a region
joins that region's group, and the fences close again before the stage writes its database.
Two other ways were tried first and failed:

* joining new cells to the core that owns their loads pulled hold buffers from the channels
  into the fences, up to 850 µm;
* closing the fences before legalizing pushed the repair buffers of the south slot (the
  ``u_mem`` guide) out to the channel above the tag pairs, up to 900 µm away.

Repair also moves cells out of their regions, and legalizing pulls them back up to 560 µm,
so each stage repairs in two rounds: one that may move cells, then one with
``-skip_cell_moves``. The second round ends with no displacement.

Skew left by the clock gates
----------------------------

With the fences open the skew fell to about 1.2 ns and stayed there for every tree option
tried. The gated branches are late: the gate of ``u_cpu2.u_e_payload`` (205 flops) is
clocked 1.5 ns after the source and its own subtree adds 1.7 ns, while free flops of
``u_mem`` are reached in 2.4 ns. The only gate cell is ``sg13g2_slgcp_1``, and
``-clone_clock_gates`` made no copies.

========================================== ========== ================ ============
Tree (``clock_tree_synthesis`` options)    Skew (ps)  Latency (ps)     Hold buffers
========================================== ========== ================ ============
fences closed, ``-max_skew 0.15``          2,260      1,924 to 4,184   1,359
fences open, ``-max_skew 0.35``            1,218      2,213 to 3,430   959
same, ``-no_timing``                       1,416      2,218 to 3,633   1,146
same, buffers 4 to 16 only                 1,213      2,220 to 3,433   757
same, ``-max_slew 0.12`` (kept)            1,264      2,067 to 3,331   668
========================================== ========== ================ ============

Skew and latency are the tree builder's figures at the slow corner, before repair.
``repair_clock_tree`` after the tree changed 53 cells and left the skew as it was.

SRAM clock pins and the forwarded clock
---------------------------------------

Each SRAM's ``A_CLK`` was a sink of its own far out in the pair channel. At global route its
slew reached 1.05 ns (``u_cpu0.u_icache.u_tag``), and the tag address paths missed by 0.47 ns
before repair and 0.60 ns after it. A ``sg13g2_buf_8`` now stands 4 µm outside each SRAM's
pin edge under ``set_dont_touch``. Worst setup on global routes went from -0.600 to -0.143 ns.

The bus registers behind ``u_mem.u_launch_gate`` were clocked about 1 ns after the ``mem_clk``
register at the slow corner, so the bus outputs missed their window by up to 0.98 ns on the
late side. Three delay cells ahead of the ``mem_clk`` register (1.0 ns slow, 0.45 ns fast)
centre the window for ``mem_cs_n``, ``mem_we_n`` and ``mem_ale``. The output enable of
``mem_ad`` cannot meet both sides at the slow corner: through the pad its disable arc takes
2.4 ns and its enable arc 4.9 ns into the 10 pF load, and the window is 3.0 ns wide less the
uncertainty. That path is left to the pin report.

============================ ================= =================
Bus outputs, worst slack     before (ns)       after (ns)
============================ ================= =================
setup, slow                  -0.98             +0.26
hold, slow                   +0.09             -1.09 (``mem_ad`` enable only)
setup, fast                  -0.18             +0.35
hold, fast                   +1.07             +0.61
============================ ================= =================

Not checked here: the tree in shift mode, where the SPI registers run on ``clk`` through the
clock mux, and the port skew limits of sign-off.
