Port nets and shapes above Metal5
=================================

Two misses of the routed chip came from the nets between the bond pads and the pad cells: the
input-only pins seemed to carry about 1.8 pF of port net (about 3.3 ns on ``mem_wait`` at the
slow corner in the flow's own timing), and the sign-off's routing check counts 43 nets with
shapes on TopMetal2.

What the nets are made of
-------------------------

Each signal pin of the chip is a special net of the routed DEF that joins the port, the pad
cell's ``pad`` pin and the bond pad, and nothing else. None of the 43 has a wire or a via: the
bond pad (``bondpad_70x70``, a 70 µm square pin on Metal2 to TopMetal2) is placed over the pad
cell's ``pad`` pin (a 70 by 3 µm pin on the same six layers) and joins it by overlap.

::

  net mem_wait (routed database of the first sign-off run)
    iterms: u_pad_mem_wait.u_cell/pad, IO_BOND_u_pad_mem_wait.u_cell/pad
    bpin TopMetal2 1589.0 70.0 1659.0 140.0
    wire NULL, special wires 0

The flow's own extraction (``extract_parasitics`` with the kit's pattern rules) still gives
these nets 1.62 pF of wire capacitance, the area of the bond pad's pin on six layers counted as
wire, and with the ``sg13g2_buf_4`` driver model that is the 3.3 ns. The sign-off extraction
writes no parasitics for these nets, so sign-off times them with the pins' own capacitance. The
connection is therefore already as short as it can be and was left as it is. The flow keeps
``mem_wait`` out of its routed repair, whose timing would chase that figure, and sign-off times
it. ``make port-nets`` (``scripts/port_nets.py``) checks on every routed DEF that each port net
joins exactly its port, pad pin and bond pad, with no wiring. It passes on the first sign-off
run's DEF (43 nets) and failed on a copy with a Metal2 segment added to ``mem_wait``.

The same fact settles the capacitance item at the bidirectional pads (run record "Timing under
the corrected port model"): the load of each port is the board's 10 pF alone, and the extra
0.27 to 0.37 pF that the check adds is the pad pin's own input capacitance, which the pad's
delay tables already contain. ``port-nets`` stands in for that item, which stays listed with a
'tool:' reason.

Shapes above Metal5
-------------------

``make top-layer`` (``scripts/top_layer.py``) lists every shape of a signal net above Metal5 in
the routed DEF, as port pin, wire or via, and fails on any that is not a port pin. On the first
sign-off run's DEF it lists the 43 ports, each one 70 µm pin on TopMetal2 at its bond pad, and no
wire or via of a signal net above Metal5:

::

  net          layer      kind       where (dbu)
  clk          TopMetal2  port pin   1144000 2285000
  fault_irq    TopMetal2  port pin   1528000 2285000
  ...
  top_layer: 43 port pins and 0 wires or vias of signal nets above Metal5

The sign-off's own figures agree: wire length on TopMetal1 and TopMetal2 is 0 µm, and its 43
"nets above Metal5" are these port pins at the pad positions. The script failed on two bad
copies of the DEF, one with a wire segment moved to TopMetal1 and one with a ``TopVia1`` in a
signal net. The routing item ``top_layer`` stays listed with a 'tool:' reason, with this check
standing in.
