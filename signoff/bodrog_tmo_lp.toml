include = "signoff/bodrog_tmo_lp.limits.toml"
# Release 1.8, the low-power revision of the 1.125 GHz block: this checkout's RTL laid out afresh at 889 ps.
design = "designs/bodrog_tmo_lp.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The level's build folder; an experiment in another folder is judged with -D build=FOLDER. base is the build of
# release 1.1, which make release-1.1 makes from its release commit's sources.
[vars]
build = "build/lp"
base = "build/release_1_1/src/build/flow"

# VIEWS
[files]
synth = "$build/synth/bodrog_tmo.v"
def = "$build/final/bodrog_tmo.def"
gds = "$build/final/bodrog_tmo.gds"

[[macro]]
name = "fakeram_256x128"

# DROP-IN FOR THE 1.125 GHZ BLOCK
[frozen]
start = "$base/final/bodrog_tmo.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.8 drops into the place of releases 1.1 and 1.4 in the chip floorplan, so its pins and outline stay"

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
patch = "tests/faults/r1_ce_in_enable_only.patch"
fails = "bench:run/test=prefetch"

[[fault]]
patch = "tests/faults/e1_exempt_taken_word.patch"
fails = "bench:run/test=packets"

[[fault]]
patch = "tests/faults/e5_lut_write_at_reset.patch"
fails = "bench:run/test=packets"

[[fault]]
patch = "tests/faults/e6_four_columns.patch"
fails = "bench:run/test=bypass"

# The locked bench passes with this fault, which only the admission bench sees. Sign-off runs that bench only
# inside the coverage and mutants checks, where a failed run is an error rather than a failed item, so the fault is
# judged by the admission bench's own four-state runs.
[[fault]]
name = "status_hold_bin62"
patch = "tests/faults/status_hold_bin62.patch"
command = "make admission-bench"
says = "at enabled edge 64 of 64"

# ADMISSION BENCH
[[extra_bench]]
top = "bodrog_tmo_admission_tb"
files = ["tests/admission/bodrog_tmo_admission_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# RELEASE VIEWS
[[rebuilt]]
committed = "views/bodrog_tmo_lp.lef"
built = "$build/views/bodrog_tmo.lef"

[[rebuilt]]
committed = "views/bodrog_tmo_lp_slow.lib"
built = "$build/views/bodrog_tmo_slow.lib"

[[rebuilt]]
committed = "views/bodrog_tmo_lp_fast.lib"
built = "$build/views/bodrog_tmo_fast.lib"
