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

# the kit's recommended space beside wide TopMetal2 lines, which its main and extra rules leave out
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
