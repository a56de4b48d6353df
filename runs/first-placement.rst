First placement: the group hit crosses the chip twice
=====================================================

The first placement of the whole netlist missed by 5.5 ns between registers. The worst paths
all ran through the group hit:

::

  u_cpu1.u_w_payload.q[51] -> tag compare -> u_mode AND -> u_cpu0.u_dcache.u_tag.u_macro/A_MEN
  arrival 13.02 ns, required 7.60 ns, slack -5.43
  u_cpu0.u_icache.u_capture.q[36] -> tag compare -> u_mode AND -> u_cpu1.idle
  arrival 12.97 ns, slack -5.53

A core's tag compare runs at its tag macros on the region's outer edge, its hit goes to the group
logic at the chip's centre and the group hit comes back into every core, about 1.8 mm of wire.
The core then used the group hit for the D-cache macro enables, ``idle`` and several bookkeeping
flags, eight to ten gates deep. Other misses were shorter: the memory port's vote and round
robin (-1.4 ns), the monitor's 32-bit counters (-3.1 ns), the shadow scrub (-0.9 ns).

The fix was in the RTL. The group hits now reach only the completion registers of D and W and
the registered miss flags. A store hit is written into the D-cache from a registered request in
the cycle after W, and the load and store interlock covers that cycle, so the group hit never
reaches a macro pin. ``idle`` comes from registers. The memory port registers the cores' requests
before voting, the monitor carries between bytes through registers, and the shadow scrub writes
back a cycle after it reads.

=============================== ========== ==========
Between registers               before     after
=============================== ========== ==========
worst slack (ns)                -5.53      -4.94
=============================== ========== ==========

The RTL change alone did not close it: the next run (unit-named-cells) found the rest in the
layout.
