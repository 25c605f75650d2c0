# DESIGN
export DESIGN       = bodrog_tmo
export KNOTS       ?= 129
export RTL_FILELIST ?= rtl/files.f
export THREADS      = 8

# CLOCK PERIOD
# The functional period in ps, read from the functional SDC, which the shift SDC must repeat. The grade's ECO
# names the grade's constraints folder on make's command line.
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
# the lead. A gate on the root stands SRAM_CLOCK_GATE_SETBACK um back from its SRAM, which sets the mean arrival:
# 30 um put it within 0.7 ps of release 1.2's at SS and FF (runs/study_1g25_lp.rst).
export SRAM_CLOCK_LEAD_BIAS = 4
export SRAM_CLOCK_GATE_SETBACK = 30
export SRAM_CLOCK_TRIM_BUFFERS = $(foreach cell,x4f_ASAP7_75t_SL x3_ASAP7_75t_SL x2_ASAP7_75t_SL x4f_ASAP7_75t_L x3_ASAP7_75t_L \
                                   x2_ASAP7_75t_L x4f_ASAP7_75t_R x3_ASAP7_75t_R x2_ASAP7_75t_R,BUF$(cell))
export SRAM_CLOCK_TAP_DELAY = 30
export SRAM_CLOCK_ROOT_REACH = 90
export SRAM_CLOCK_TRIM      = 5
export SRAM_CLOCK_SLEW      = 80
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

# METAL-ONLY ECO
# Release 1.4 patches the fixed RTL into spare cells and wires of release 1.3's final layout. The stage stops
# unless its start is release 1.3's, by the sha256 of the final DEF and of the synthesized netlist.
export ECO_PATCH            ?= eco/patch_1_4.tsv
ECO_START_DEF_SHA256        ?= 4d5264a5583b617ab57d97629c63b0855e24c8e227e5277a5e9ddd19b40ad98b
ECO_START_NETLIST_SHA256    ?= 11150f671b62565912dc4313e47b1e05b5af12bf52d7f709769eb27fb566ec0f

# Release 1.5 patches the grade's fixed RTL into release 1.2's final layout in the same way, timed at the grade's
# 800 ps. Both hashes are those of the release run from a clean clone of commit ca8e266 (runs/release_1_4.rst), and
# the DEF hash begins with the twelve digits that release 1.2's record gives (runs/release_1_2.rst).
GRADE_ECO_PATCH                = eco/patch_1_5.tsv
GRADE_ECO_START_DEF_SHA256     = 194f9f916c538344b2a278e68c3a80d931b87adb63dd284862c2847135be93de
GRADE_ECO_START_NETLIST_SHA256 = f87106a3f4bb684ab69f25f35fe6eab60efbf6c29a27c12542529f5029ff4b76
# The grade's chip top balances to release 1.2's mean register clock arrival, which its sign-off read as 218.3 ps at
# SS and 147.7 ps at FF.
GRADE_CLOCK_MEAN_SLOW          = 218.3
GRADE_CLOCK_MEAN_FAST          = 147.7
# The grade's other routed clock limits are release 1.2's routed figures with 2 ps for the coupling of the ECO's new
# wires, which moved no clock pin by more than 0.15 ps in release 1.4's ECO (runs/routed_clock.rst).
# The mean is 0.05 ps from sign-off's, and 2 ps stays well inside the chip top's 10 ps.
GRADE_CLOCK_MEAN_TOLERANCE     = 2
# The skew is 27.5 ps at SS.
GRADE_CLOCK_SKEW_LIMIT         = 30
# The leads at SS run from 39.4 ps (bank 2) to 83.0 ps (bank 6, whose buffer stands 101 um from its SRAM).
GRADE_SRAM_CLOCK_LEAD          = 61
GRADE_SRAM_CLOCK_TOLERANCE     = 24
# Banks 6 and 7 see 100.8 and 105.0 ps at SS, over SRAM_CLOCK_SLEW, and an ECO by wires alone cannot mend that.
GRADE_SRAM_CLOCK_SLEW          = 107
# The grade's tree stage hung each SRAM on the register tree through a buffer of its own.
GRADE_SRAM_CLOCK_TAP           = buffer

# RELEASE 1.6 CLOCK LIMITS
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

# RELEASE 1.6 IR SHARE
# The integration notes give the grade 2.25% of the specification's 3% of static drop and the chip's grid the
# rest, so release 1.6 keeps to the grade's share.
LP_GRADE_IR_TARGET = 2.25
