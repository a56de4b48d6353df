Unit-named cells: repair buffers and the core fences
====================================================

After the RTL change the placement still missed by 4.9 ns, and the setup repair's log showed why:

::

  [INFO RSZ-9930] The repair is taken back (WNS -10.631, TNS -7095.0, area +3.6%):
  timed in full, it ended worse than it began.

Its own estimate had reached +0.6 ns. Two layout causes were found. Flat synthesis named most
gates without their unit, so the flow assigned them to a region by the registers they feed; a
gate whose loads lie in several units (the tag compare feeds all three cores through the group
hit) joined no region and was legalized out of its core's fence, up to 1 mm away. The flow also
put each repair buffer into the fence of the logic it serves, and legalization then dragged it
there.

Synthesis now keeps each unit a module, so every cell of the flat netlist carries its unit's
name and is fenced with it, and repair buffers join no fence. The setup repair was then kept.

=============================== ========== ==========
Between registers               before     after
=============================== ========== ==========
worst slack (ns)                -4.94      +0.66
=============================== ========== ==========

Free repair buffers cannot stand inside a fence, so those on a core's own nets are still placed
in the channel beside it (up to 960 µm of displacement at the first legalization). Timing is met
with them, but they lengthen wires; this is left for the clock-tree and routing stages.
