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
40 µm from one of its registers is made a ``sg13g2_buf_8``. The median leaf now stands about
42 µm from its farthest register.

Results on the routed chip, from the clock report of the flow (the flow's extraction), before
on the first sign-off run and after on the release run:

============================ ========================= =========================
Corner                       first sign-off run        release 1.0
============================ ========================= =========================
slow, latency                4.01 to 6.29 ns           2.08 to 4.49 ns
slow, largest clock slew     628 ps                    239 ps
typical, largest clock slew  410 ps (limit 150)        160 ps
fast, largest clock slew     266 ps                    112 ps
============================ ========================= =========================

The sign-off's own figure at the typical corner went from 414 ps on 2,205 pins to 177 ps on 18
pins, all on one leaf buffer of the fault monitor in the full rows between the south and north
fences (run record "Release 1.0 sign-off", which lists the three attempts on it).

The latency up to 4.49 ns at the slow corner is the sampling registers of the memory bus, which
are clocked 2.6 ns late on purpose (run record "Memory bus window at the pins"). The registers
on ``clk`` without a gate still spread over about 1.6 ns at the slow corner, because the timing
repair delays some leaves for setup; the limits judge skew only at the port registers, which
pass at every corner in the release run.

The bus pin registers behind the launch gate (28 of them) arrive within 5 ps of each other at
every corner (27 ps in the release run's sign-off). The gates were not split or copied: each gate's subtree now has its buffers among
its registers, and no gate drives more than two buffers.
