rtl/tmo_pkg.sv
rtl/tmo_clock_gate.sv
rtl/tmo_reset_sync.sv
rtl/tmo_sram.sv
rtl/tmo_head.sv
rtl/tmo_stats.sv
rtl/tmo_tone.sv
rtl/tmo_grid_link.sv
rtl/tmo_grid_prefetch.sv
rtl/tmo_local_interp.sv
rtl/tmo_local.sv
rtl/tmo_lut_bank.sv
rtl/tmo_gamut.sv
rtl/tmo_out_queue.sv
rtl/tmo_enable.sv
rtl/bodrog_tmo.sv
