include = "signoff/bodrog_tmo.limits.toml"
# Release 1.1, built from the sources of its release commit, d1a6d90, which make release-1.1 takes from git into
# build/release_1_1/src and builds there with their own Makefile. Its design file names those sources, so no change
# of this checkout reaches it.
design = "designs/bodrog_tmo.json"

# MODES
[[mode]]
name = "func"
sdc = ["build/release_1_1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_1_1/src/constraints/shift.sdc"]

# The build folder of release 1.1 in its own sources, and base, the build of release 1.0 that its make base makes
# from that release commit's sources.
[vars]
build = "build/release_1_1/src/build/flow"
base = "build/release_1_1/src/build/base/src/build/flow"

# VIEWS
[files]
synth = "$build/synth/bodrog_tmo.v"
def = "$build/final/bodrog_tmo.def"
gds = "$build/final/bodrog_tmo.gds"

[[macro]]
name = "fakeram_256x128"

# ECO OF RELEASE 1.1
# Release 1.1 is a functional ECO on the layout of release 1.0, which the chip top's floorplan and clock balancing
# hold: the gates that keep the SRAM enables off in shift, and the spare cells.
[frozen]
start = "$base/final/bodrog_tmo.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_14"]
reason = "release 1.1 changes the layout of release 1.0 by ECO only; the clock tree check counts every added flop, and the 48 spare scan flops (spare_NN_14) have their clock pin tied low, so they are no sinks of the tree"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer tmo_reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["grid_data[96]", "grid_data[97]", "grid_data[98]", "grid_data[99]", "grid_data[100]", "grid_data[101]", "grid_data[102]", "grid_data[103]", "grid_data[104]", "grid_data[105]", "grid_data[106]", "grid_data[107]", "grid_data[108]", "grid_data[109]", "grid_data[110]", "grid_data[111]", "grid_data[112]", "grid_data[113]", "grid_data[114]", "grid_data[115]", "grid_data[116]", "grid_data[117]", "grid_data[118]", "grid_data[119]", "grid_data[120]", "grid_data[121]", "grid_data[122]", "grid_data[123]", "grid_data[124]", "grid_data[125]", "grid_data[126]", "grid_data[127]"]
reason = "the grid link carries one node in bits [95:0]; bits [127:96] are specified as ignored"

# FAULTS
[[fault]]
patch = "tests/faults/r1_ce_in_enable_only_1_1.patch"
fails = "bench:run/test=prefetch,cases=cases"

# RELEASE VIEWS
# The abstract and the timing models that chip integration takes, committed under views/ by make release-views.
[[rebuilt]]
committed = "views/bodrog_tmo.lef"
built = "$build/views/bodrog_tmo.lef"

[[rebuilt]]
committed = "views/bodrog_tmo_slow.lib"
built = "$build/views/bodrog_tmo_slow.lib"

[[rebuilt]]
committed = "views/bodrog_tmo_fast.lib"
built = "$build/views/bodrog_tmo_fast.lib"
