# SYNTHESIS
# gatesyn runs tools/synth.tcl with the output folder, the file list and KNOTS as its words.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT) tools/tools.mk
export SYNTH_EFFORT ?= medium
# Synthesis aims at 92% of the period, which leaves room for the wires and buffers of placement, at the
# default price of leaky cells. SLVT then stays near a twentieth of the cells.
export SYNTH_FIGURES ?= leak_price 0.04 aim 0.92
define run_synthesis
	gatesyn $(SYNTH_SCRIPT) $(1) $(RTL_FILELIST) $(KNOTS) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(1)/synth.log
endef

# LAYOUT
# laypnr takes the flow's OpenROAD scripts as they are. The final timing and the timing models source its timer
# settings.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
export TIMER_SETTINGS = tools/timer.tcl
# laypnr's tree builder spends skew on paths that miss setup unless -max_skew bounds it, and -clone_clock_gates
# copies each clock gate into the leaf clusters of its registers. Neither option is OpenROAD's.
export CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -clone_clock_gates

# EQUIVALENCE
# eqcheck compares the placed netlist with the RTL, with scan_en held at 0 and the scan outputs taken off both. A
# fourth argument names a reference netlist in place of the RTL.
EQUIVALENCE_TOOL_FILES = tools/equivalence.sh tools/remove_ports.py tools/tools.mk
define run_equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(4)
endef
export EQUIVALENCE_BUDGET = 1200

# FOUR-STATE BENCH
# poppy runs every bench test in four states on the RTL of RTL_FILELIST at the functional period, in a folder of
# each grade.
define run_bench_4state
	RTL_LIST=$(RTL_FILELIST) BENCH_BUILD=build/tb_$(GRADE) \
	    BENCH_PERIOD_NS=$(shell awk 'BEGIN { printf "%.3f", $(CLOCK_PERIOD) / 1000 }') tools/poppy_bench.sh
endef

# ADMISSION BENCH
# poppy runs the admission bench in four states, with the seeds of ADMISSION_SEEDS, on the RTL of the file list $(1)
# at the functional period, in the folder $(2).
define run_admission_bench
	RTL_LIST=$(1) BENCH_BUILD=$(2) \
	    BENCH_PERIOD_NS=$(shell awk 'BEGIN { printf "%.3f", $(CLOCK_PERIOD) / 1000 }') tools/poppy_admission.sh $(ADMISSION_SEEDS)
endef
