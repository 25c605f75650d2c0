include = "signoff/bodrog_tmo.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# VIEWS
[files]
synth = "build/flow/synth/bodrog_tmo.v"
def = "build/flow/final/bodrog_tmo.def"
gds = "build/flow/final/bodrog_tmo.gds"

[[macro]]
name = "fakeram_256x128"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer tmo_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer's flops take their scan inputs, and rst_n is held inactive by the tester"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after placement"
