include = "signoff/anvil_rae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/8_final.def"
gds = "build/flow/results/anvil_rae.gds"

[limits]
size_ratio = 0.75

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"
