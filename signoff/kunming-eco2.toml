include = ["signoff/kunming.limits.toml", "signoff/kunming.common.toml"]
name = "kunming-eco2"
design = "build/eco/eco2/design.json"

# the patched sources' netlist, and release 2.0's routed chip changed in its metal layers
[files]
synth = "build/eco/eco2/synth/kunming.v"
def = "build/eco/eco2/layout/final.def"
gds = "build/eco/eco2/layout/final.gds"

[[rebuilt]]
committed = "doc/bus_plan_eco2.rst"
built = "build/eco/eco2/busplan/bus_plan.rst"

# Engineering change 2 rewires spare cells of u_spi and the nets of revision bit 0 in the metal
# layers alone: no cell, fill cell, clock cell, port or pin may change, and the power layers keep
# their wires and fill.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "engineering change 2 is made on release 2.0's routed chip in the metal layers alone, on spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# three times the 25 nets whose connections the binding changes (eco/eco2/binding.csv)
[[goal]]
figure = "nets_rerouted"
max = 75
