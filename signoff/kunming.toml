include = "signoff/kunming.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kunming.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# asynchronous pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gpio*", "upset_in", "mode_sel*"]
reason = "board pins with no timing relation to clk"
