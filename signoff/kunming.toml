include = ["signoff/kunming.limits.toml", "signoff/kunming.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kunming.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# the bus plan is written from the layout in the build folder, and must equal the committed chapter
[[rebuilt]]
committed = "doc/bus_plan.rst"
built = "build/busplan/bus_plan.rst"

# The compact die: 2,190 um square, from 65% utilization of the synthesized cells, spares and macros.
[[goal]]
figure = "die_area_um2"
max = 4796100
