`verilator_config

// KIT SRAM MODEL
// The timing checks are for a simulation with delays, and lint reads the model only for its ports.
lint_off -rule SPECIFYIGN -file "*/fakeram_256x128.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram_256x128.v" -match "*'notifier'*"

// SCAN
// The chains are stitched after the floorplan, so scan_in has no reader in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*/bodrog_tmo.sv" -match "*'scan_in'*"

// ENABLE COPIES
// EN_LUT23 and EN_LUT45 name the copies inside the slice EN_LUT67:EN_LUT01, which the gamut unit takes whole.
lint_off -rule UNUSEDPARAM -file "*/tmo_pkg.sv" -match "*'EN_LUT23'*"
lint_off -rule UNUSEDPARAM -file "*/tmo_pkg.sv" -match "*'EN_LUT45'*"

// UNUSED WORD BITS
// Bits [127:96] of a grid word are ignored at the port and written as zero into the grid buffer.
lint_off -rule UNUSEDSIGNAL -file "*/tmo_local.sv" -match "*'grid_data'?127:96?*"
lint_off -rule UNUSEDSIGNAL -file "*/tmo_local.sv" -match "*'buffer_read_data'?127:96?*"
// Bits [127:108] of a LUT word are written as zero and never read.
lint_off -rule UNUSEDSIGNAL -file "*/tmo_lut_bank.sv" -match "*'read_data'?127:108?*"
// The x and y fields of a pipeline word are meaningful only up to the local unit.
lint_off -rule UNUSEDSIGNAL -file "*/tmo_gamut.sv" -match "*'in_word'?59:36?*"
lint_off -rule UNUSEDSIGNAL -file "*/tmo_out_queue.sv" -match "*'in_word'?59:36?*"

// TRUNCATED SUMS
// The luminance keeps its top 11 bits as bin and fraction, and the offset sum its top 13 bits.
lint_off -rule UNUSEDSIGNAL -file "*/tmo_local_interp.sv" -match "*'luma_sum'?8:0?*"
lint_off -rule UNUSEDSIGNAL -file "*/tmo_local_interp.sv" -match "*'down_sum'?18:0?*"
