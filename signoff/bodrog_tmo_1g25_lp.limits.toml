# The low-power revision of the 1.25 GHz grade: the same function, pins, outline, SRAMs and clock as the grade,
# with its power on the bench's workload held to the goal below. Every other limit is the grade's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM at 3 mW at 1.125 GHz, scaled with the clock to 1.25 GHz.
[power]
macro_mw.fakeram_256x128 = 3.34

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS IN FUNCTIONAL MODE
# The outside delays are those of the 1.125 GHz block in picoseconds: the fabric's and the panel-compensation
# block's logic and channels are no shorter at the faster clock.
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 22

# OUTLINE
# The grade's die of 230.256 x 153.360 um, so that the revision drops into the same place.
[[goal]]
figure = "die_area_um2"
min = 35312.0
max = 35312.1

# POWER
# On the bench's workload test at 800 ps, TT, with each SRAM's 3.34 mW added: 20% below the grade's 80.67 mW.
[[goal]]
figure = "power_mw"
max = 64.5
