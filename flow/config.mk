# DESIGN
export DESIGN       = bodrog_tmo
export KNOTS       ?= 129
export RTL_FILELIST ?= rtl/files.f
export THREADS      = 8

# CLOCK PERIOD
# The functional period in ps, read from the functional SDC, which the shift SDC must repeat. The 1.25 GHz grade
# names its constraints folder on make's command line.
period_sdc_dir := $(or $(CONSTRAINTS_DIR),constraints)
CLOCK_PERIOD := $(shell sed -n 's/^set period \([0-9]*\)$$/\1/p' $(period_sdc_dir)/func.sdc)
ifneq ($(CLOCK_PERIOD),$(shell sed -n 's/^set functional_period \([0-9]*\)$$/\1/p' $(period_sdc_dir)/shift.sdc))
$(error $(period_sdc_dir)/func.sdc and $(period_sdc_dir)/shift.sdc give different functional periods)
endif
export CLOCK_PERIOD

# KIT
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR             = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             = $(PLATFORM_DIR)/lef

# LVT comes first, so it gives the taps, ties and the flow's own buffers.
VTS                 = LVT RVT SLVT
vt_tag              = $(patsubst %VT,%,$(1))
slow_libs           = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
export SLOW_LIBS    = $(foreach vt,$(VTS),$(call slow_libs,$(vt)))
export FAST_LIBS    = $(subst _SS_,_FF_,$(SLOW_LIBS))
export SRAM_LIB     = $(LIB_DIR)/fakeram_256x128.lib
export TECH_LEF     = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS    = $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export SRAM_LEF     = $(LEF_DIR)/fakeram_256x128.lef
export SRAM_MASTER  = fakeram_256x128
export SITE         = asap7sc7p5t

# SYNTHESIS
# Flops without a scan twin (DFFHQx4, the falling-edge and asynchronous ones) and latches are barred, so that
# every flop can become an SDFH after the floorplan. The x1p and xp cells are barred for routing, as in the kit.
export DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
# Repairs in the layout keep to the same cells, and never turn a scan flop into a plain one.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*

# FLOORPLAN
# The core was sized from the synthesized area until RTL freeze. CORE_SIZE now fixes it as width and height in um:
# the frozen RTL at KNOTS = 129 gave this core at 54% utilization, for a die of 230.256 x 153.360 um.
export CORE_SIZE    = 225.936 149.040
export UTILIZATION  = 54
# The revision keeps release 1.1's die, so its cells may fill the core only up to a ceiling of its own, set for
# routability.
export UTILIZATION_CEILING = 60
export ASPECT       = 1.5
export CORE_MARGIN  = 2.16
export MACRO_HALO   = 1.0
export LUT_CHANNEL  = 16.2
export TAP_CELL     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
# Every signal pin as in the abstract of release 1.1.
export PIN_ABSTRACT = views/bodrog_tmo.lef
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS  = M4-M7

# PLACEMENT
# The copies of the block enable, the tmo_enable instance's registers.
export ENABLE_REGISTERS = u_enable.*
export RESET_REGISTERS  = u_reset_sync.*
export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = 8
# Chains walk each half strip in bands of SCAN_BAND um, the flops of one clock net together within a band.
export SCAN_BAND     = 4.32
export MAX_FANOUT    = 24
# Spare cells as in release 1.1, put in after global placement. One group of SPARE_CELLS and its two ties takes
# 1.85 um2, so SPARE_GROUPS_COUNT = 52 adds 96 um2, 1.7% of the 5,640 um2 of placed standard cells. The enable
# copies take as many groups as put each within SPARE_REACH um of one (four on the first placement), the reset
# synchronizer's two flops by the rst_n pin likewise, and the units share the rest. The kit has no mux cell, so
# AO22x1 with one of the group's inverters on its selects stands for it.
export SPARE_GROUPS_COUNT = 52
export SPARE_REACH   = 15
export SPARE_NAMES   = spare_*
export SPARE_TIE     = TIELOx1_ASAP7_75t_R
export SPARE_CELLS   = $(foreach cell,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx4 BUFx2 BUFx6f AOI21x1 OAI21x1 \
                         AOI22x1 OAI22x1 AO22x1 SDFHx1,$(cell)_ASAP7_75t_R)

# CLOCK TREE
export CLOCK_PORT   = clk
export CTS_MAX_SKEW = 30
export CLOCK_BUFFERS     = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# The SRAM clocks lead the registers that launch into them by SRAM_CLOCK_LEAD ps. Each SRAM's clock gate stands at
# the SRAM's clock pin and is tapped from the register tree, taken first as SRAM_CLOCK_TAP_DELAY ps with half a ps
# for each um of wire at SS, then sized among SRAM_CLOCK_GATES, the first of which is tried first, to within
# SRAM_CLOCK_TRIM ps. Sign-off holds clock pins to 60 ps of slew at TT. Edges at TT take about two thirds of their
# time at SS in the kit's tables, so the SRAM clocks are held to 80 ps at SS.
export SRAM_CLOCK_LEAD      = 50
export SRAM_CLOCK_TOLERANCE = 15
# The gates at the end of the root's long wire see a slow edge, where going from ICGx5 L to R moved the lead by 30 ps
# on the layout at 800 ps. The R gates of the DC family fall between, but their clock pins take 5.6 fF against 2.1
# and slowed the root by 5 ps at SS, which the chip top's mean arrival does not allow. Such a gate takes a buffer
# from SRAM_CLOCK_TRIM_BUFFERS behind it instead.
export SRAM_CLOCK_GATES     = $(foreach cell,x5_ASAP7_75t_SL x3_ASAP7_75t_SL x5_ASAP7_75t_L x4_ASAP7_75t_L x3_ASAP7_75t_L \
                                x5_ASAP7_75t_R x3_ASAP7_75t_R,ICG$(cell))
# The tree stage's estimate reads the root's long wires slow, so each kind of tap aims SRAM_CLOCK_LEAD_BIAS ps off
# the lead. A gate on the root stands SRAM_CLOCK_GATE_SETBACK um back from its SRAM, which sets the mean arrival,
# since the root's wires to those gates load the root that drives the register tree. With the five-entry column
# queue the tree builder put its first buffer 80 um from the root, against 43 um, and 30 um left the mean 8.4 and 7.6
# ps late at SS and FF at 800 ps, and 12.3 and 9.1 ps at 889 ps. On that tree 15 um more moved the mean by 6 ps at
# both corners, so 55 um aims near the middle of the bounds.
export SRAM_CLOCK_LEAD_BIAS = 4
export SRAM_CLOCK_GATE_SETBACK = 55
export SRAM_CLOCK_TRIM_BUFFERS = $(foreach cell,x4f_ASAP7_75t_SL x3_ASAP7_75t_SL x2_ASAP7_75t_SL x4f_ASAP7_75t_L x3_ASAP7_75t_L \
                                   x2_ASAP7_75t_L x4f_ASAP7_75t_R x3_ASAP7_75t_R x2_ASAP7_75t_R,BUF$(cell))
export SRAM_CLOCK_TAP_DELAY = 30
export SRAM_CLOCK_ROOT_REACH = 90
export SRAM_CLOCK_TRIM      = 5
export SRAM_CLOCK_SLEW      = 80
# The trim keeps the estimated edge this far under SRAM_CLOCK_SLEW: a gate on the root's wires read 79.5 ps at the
# tree stage and 80.2 ps routed.
export SRAM_CLOCK_SLEW_MARGIN = 3
# The routed clock check requires this cell in front of every SRAM's clock pin, a clock gate (gate) or a buffer.
export SRAM_CLOCK_TAP       = gate
# Registers on port paths stay within 5% of the period of the mean clock arrival, which the budgets count from.
export PORT_SKEW_WINDOW = $(shell echo $$(($(CLOCK_PERIOD) * 5 / 100)))
export CLOCK_SKEW_LIMIT = 60
# The chip top balances to release 1.1's mean register clock arrival, which its sign-off read as 215.8 ps at SS and
# 145.8 ps at FF (runs/signoff_7.rst, tabled in runs/signoff_10.rst). The routed layout must stay within
# CLOCK_MEAN_TOLERANCE ps of it.
CLOCK_MEAN_SLOW      = 215.8
CLOCK_MEAN_FAST      = 145.8
CLOCK_MEAN_TOLERANCE = 10
# Hold is repaired on estimated wires. On the layout of commit b8ec571 the fast corner's hold slack fell by 5.8 ps
# from the repair on global routes to sign-off, so the margin over the SDC's hold uncertainty covers that and 4 ps.
export HOLD_MARGIN      = 10
# Setup is repaired to a margin for the routed wires and for the hold cells that come after it, which must not
# take the slack that setup repair left.
export SETUP_MARGIN     = 25
# Ends that still miss hold after that are padded again, down to this setup slack. Only the pix_out_ready paths
# are left then, whose window between setup at SS and hold at FF is a few ps wide.
export HOLD_SETUP_MARGIN = 8
# The buffer that takes a scan input off an output stem's net (flow/cts.tcl): the smallest of the regular threshold,
# whose own delay starts the hold padding that the scan input needs.
export STEM_SPLIT_BUFFER = BUFx2_ASAP7_75t_R

# ROUTING
# Global routing reserves a share of each layer for detailed routing. M2 and M3 carry the pin access and fill
# first in the LUT channels and the logic band, so they keep more.
export ROUTE_ADJUSTMENTS = M2 0.3 M3 0.2 M4-M7 0.1
# Each Vt has its own implant, so each needs its own fillers.
fillers             = FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1
export FILL_CELLS   = $(foreach vt,$(VTS),$(foreach cell,$(fillers),$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# RELEASE 1.7 CLOCK LIMITS
# The grade's chip top balances to release 1.2's mean register clock arrival (218.3 ps at SS, 147.7 ps at FF).
# pix_out_ready has 5.6 ps of hold at FF at the top, so the FF mean may come at most 2 ps later than release 1.2's.
LP_GRADE_CLOCK_MEAN_SLOW       = 218.3
LP_GRADE_CLOCK_MEAN_FAST       = 147.7
LP_GRADE_CLOCK_MEAN_EARLY_SLOW = 10
LP_GRADE_CLOCK_MEAN_LATE_SLOW  = 10
LP_GRADE_CLOCK_MEAN_EARLY_FAST = 10
LP_GRADE_CLOCK_MEAN_LATE_FAST  = 2
LP_GRADE_CLOCK_SKEW_LIMIT      = 20
LP_GRADE_PORT_SKEW_WINDOW      = 10
LP_GRADE_SRAM_CLOCK_LEAD       = 50
LP_GRADE_SRAM_CLOCK_TOLERANCE  = 15
LP_GRADE_SRAM_CLOCK_SLEW       = 80
LP_GRADE_SRAM_CLOCK_TAP        = gate
# The output queue's registers that capture pix_out_ready, against the register nearest the mean, in ps, from the
# pix_out_ready window of the study at 800 ps (runs/study_1g25_lp.rst). Each ps earlier at SS costs about a ps of
# the paths' setup slack, which was 4.3 ps with the worst register 5.2 ps early, and each ps later at FF costs as
# much hold slack, which was 13.8 ps with the registers 1.4 to 4.6 ps early. The hold requirement that the chip top
# sees is held to release 1.5's by the comparison of the models.
LP_GRADE_CLOCK_QUEUE_PORT          = pix_out_ready
LP_GRADE_CLOCK_QUEUE_EARLIEST_SLOW = -9
LP_GRADE_CLOCK_QUEUE_LATEST_SLOW   = 10
LP_GRADE_CLOCK_QUEUE_EARLIEST_FAST = -10
LP_GRADE_CLOCK_QUEUE_LATEST_FAST   = 6

# RELEASE 1.7 PORT WINDOW
# pix_out_ready's hold requirement at FF must not rise over release 1.6's (design review H2), and some of its
# endpoints have only about 15 ps between setup at SS and hold at FF. The requirement that the chip top reads follows
# the FF mean register arrival, from which every slack counts, so the SRAM gates on the root stand 75 um back from
# their SRAMs at this grade, against 55 um at 889 ps (runs/port_window_1_7.rst). Two SLVT buffers at the port's pin,
# ahead of its port buffer, give every path from it about 17 ps more at FF for 29 ps at SS, which setup repair builds
# the fanout around; one RVT buffer gave 11 ps for 22 ps. The clock gate of a port register that comes within 1.5 ps
# of the port window's late end at the tree stage takes a larger cell.
LP_GRADE_SRAM_CLOCK_GATE_SETBACK = 75
LP_GRADE_QUEUE_PORT_DELAY        = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
LP_GRADE_PORT_GATE_GUARD         = 1.5

# IR SHARE
# The integration notes give the block 2.25% of the specification's 3% of static drop and the chip's grid the
# rest, at either speed.
LP_IR_TARGET       = 2.25
LP_GRADE_IR_TARGET = 2.25
