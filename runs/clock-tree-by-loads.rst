Clock tree placed by its loads
==============================

At the first sign-off run the clock pins of 2,205 registers saw more than 150 ps of slew at the
typical corner (414 ps at worst), and clock latency spread from 4.0 to 6.3 ns at the slow corner.
The clock report (``flow/clock_report.tcl``, one session a corner, a line for each clock gate's
subtree and for the registers on ``clk`` without a gate) showed that the gated subtrees were
the worst, for example:

::

  branch                                   sinks  min_ns mean_ns  max_ns skew_ns  slew_ps
  u_cpu2.u_store_write.u_gate.u_cell          66   3.273   3.359   3.516   0.243    409.6
  clk                                       2728   2.561   2.861   3.325   0.764    369.2
  u_cpu2.u_e_payload.u_gate.u_cell           205   3.227   3.365   3.502   0.275    334.4

Every gate did have a buffered subtree, but no buffer of the tree stood near its loads: none of
the 1,528 tree buffers belonged to a region's group, the median leaf stood 456 µm from its
farthest register (90th percentile 847 µm), and the leaf of ``u_cpu2.u_store_write`` drove four
flops 270 µm away. The tree builder legalizes its buffers as it places them, and the legalizer
keeps a cell of no group out of every region, fences and guides alike. Joining the buffers to a
region after the tree found nothing to join, and making the regions only suggested during the
tree changed nothing.

Fix
---

After the tree, each buffer of the tree and each clock gate is moved to the middle of the loads
that it drives, leaves first, over four rounds, and then joins the region it stands in before
legalization. Where that middle lies in the full rows of a gap between regions (the fault
monitor's registers between the south and north fences), the buffer goes just inside the
nearest region, up to 80 µm away. The first repair round moves some buffers away again, so they
are placed by their loads once more after the repairs, and a leaf that still stands more than
60 µm from one of its registers is made a ``sg13g2_buf_8``. The median leaf now stands 42 µm from
its farthest register.

Results on the routed chip, from the clock report of the flow (the flow's extraction):

============================ ========================= =========================
Corner                       first sign-off run        now
============================ ========================= =========================
slow, latency                4.01 to 6.29 ns           2.13 to 4.50 ns
slow, gated subtrees         4.31 to 6.29 ns           2.33 to 2.82 ns
slow, largest clock slew     628 ps                    199 ps
typical, largest clock slew  410 ps (limit 150)        137 ps
fast, largest clock slew     266 ps                    107 ps
============================ ========================= =========================

The latency up to 4.50 ns at the slow corner is the sampling registers of the memory bus, which
are clocked 2.6 ns late on purpose (run record "Memory bus window at the pins"); without them it
ends at 3.72 ns. The registers on ``clk`` without a gate still spread over 1.6 ns at the slow
corner, because the timing repair delays some leaves for setup; the limits judge skew only at
the port registers, and the sign-off's figures are in the record of the sign-off run.

The bus pin registers behind the launch gate (28 of them) arrive within 5 ps of each other at
every corner. The gates were not split or copied: each gate's subtree now has its buffers among
its registers, and no gate drives more than two buffers.
