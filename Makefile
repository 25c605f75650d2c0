SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk
include tools/tools.mk

# This checkout lays its RTL out afresh twice: release 1.8, the low-power revision at 1.125 GHz, by the stages below
# in build/lp, and release 1.7, the same RTL at the 1.25 GHz grade's 800 ps, by the grade-lp- steps in build/1g25_lp.
# CI runs both through placement. Release 1.1 is built and signed off from the sources of its release commit, and
# release 1.2's layout, built from its own, gives the pins and outline that release 1.7 keeps.
GRADE      = lp
BUILD     ?= build/$(GRADE)
SYNTH     = $(BUILD)/synth
FLOORPLAN = $(BUILD)/floorplan
PLACE     = $(BUILD)/place
CTS       = $(BUILD)/cts
GROUTE    = $(BUILD)/groute
ROUTE     = $(BUILD)/route
FINAL     = $(BUILD)/final
# The layout that sign-off and the views read, or with SIGNED=FOLDER another layout of the normal flow.
SIGNED    ?= $(BUILD)
VIEWS     = $(SIGNED)/views
EQUIV     = $(BUILD)/equivalence
CHECK     = $(BUILD)/check
SIGNOFF   = build/signoff
CONFIG    = signoff/$(DESIGN)_$(GRADE).toml
SIGNOFF_OUT = $(SIGNOFF)/$(DESIGN)_$(GRADE)

export FLOW_DIR ?= flow
export CONSTRAINTS_DIR = constraints
export SDC = constraints/func.sdc
export MODES = func shift

.PHONY: all synth floorplan place cts groute route final views signoff equivalence early check-floorplan test-check-floorplan \
        lock bench ci clean FORCE signoff-run own-floorplan own-clock-tree own-enable-slack own-scan-shift bench-4state model-test \
        lint test-lint
all: place

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stamp holds a hash of the input files and
# settings, and is rewritten only when that hash differs, so a new date alone redoes nothing. A stamp waits for
# the stage before it (order only), so that it hashes that stage's new output.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^ *+/d' $(RTL_FILELIST) 2>/dev/null)
SETTINGS = KNOTS=$(KNOTS) RTL_FILELIST=$(RTL_FILELIST) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FIGURES=$(SYNTH_FIGURES)
LAYOUT_COMMON = flow/config.mk flow/libraries.tcl flow/parasitics.tcl flow/checks.tcl flow/srams.tcl flow/scan.tcl

# SYNTHESIS
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILELIST) $(RTL_FILES) $(SDC) flow/config.mk $(SYNTH_TOOL_FILES),$(SETTINGS))

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	$(call run_synthesis,$(SYNTH))

synth: $(SYNTH)/$(DESIGN).v

# FLOORPLAN
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/lef_pins.py $(PIN_ABSTRACT)

$(FLOORPLAN)/inputs.sha: FORCE | $(SYNTH)/$(DESIGN).v
	$(call stamp,$(SYNTH)/$(DESIGN).v $(SDC) $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS))

$(FLOORPLAN)/$(DESIGN).odb: $(FLOORPLAN)/inputs.sha
	NETLIST=$(SYNTH)/$(DESIGN).v OUT_DIR=$(FLOORPLAN) \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN)/floorplan.log 2>&1 || { tail -n 30 $(FLOORPLAN)/floorplan.log; false; }
	grep -E '^(OUTLINE|SCAN|PINS|CHECK)' $(FLOORPLAN)/floorplan.log

floorplan: $(FLOORPLAN)/$(DESIGN).odb

# PLACEMENT
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_sites.py flow/enable_paths.tcl \
                flow/constraints.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc

$(PLACE)/inputs.sha: FORCE | $(FLOORPLAN)/$(DESIGN).odb
	$(call stamp,$(FLOORPLAN)/$(DESIGN).odb $(LAYOUT_COMMON) $(PLACE_SCRIPTS))

$(PLACE)/$(DESIGN).odb: $(PLACE)/inputs.sha
	FLOORPLAN_DB=$(FLOORPLAN)/$(DESIGN).odb OUT_DIR=$(PLACE) \
	    $(LAYOUT) flow/place.tcl > $(PLACE)/place.log 2>&1 || { tail -n 30 $(PLACE)/place.log; false; }
	grep -E '^(SCAN|SPARE|CHECK|worst slack|tns|ENABLE)' $(PLACE)/place.log
	PLACED_DB=$@ $(LAYOUT) flow/constraints.tcl > $(PLACE)/constraints.log 2>&1 || { tail -n 30 $(PLACE)/constraints.log; false; }
	grep -E '^CONSTRAINTS' $(PLACE)/constraints.log

place: $(PLACE)/$(DESIGN).odb

# CLOCK TREE
CTS_SCRIPTS = flow/cts.tcl flow/corners.tcl flow/sram_clocks.tcl flow/clock_report.tcl flow/timing_report.tcl \
              flow/scan_enable.tcl flow/enable_paths.tcl flow/checks.tcl scripts/check_clock_tree.py tools/tools.mk \
              $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc

$(CTS)/inputs.sha: FORCE | $(PLACE)/$(DESIGN).odb
	$(call stamp,$(PLACE)/$(DESIGN).odb $(LAYOUT_COMMON) $(CTS_SCRIPTS),$(if $(CLOCK_QUEUE_PORT),CLOCK_QUEUE_PORT=$(CLOCK_QUEUE_PORT) QUEUE_PORT_DELAY=$(QUEUE_PORT_DELAY))$(if $(PORT_GATE_GUARD), PORT_GATE_GUARD=$(PORT_GATE_GUARD)) SRAM_CLOCK_GATE_SETBACK=$(SRAM_CLOCK_GATE_SETBACK))

$(CTS)/$(DESIGN).odb: $(CTS)/inputs.sha
	PLACED_DB=$(PLACE)/$(DESIGN).odb OUT_DIR=$(CTS) \
	    $(LAYOUT) flow/cts.tcl > $(CTS)/cts.log 2>&1 || { tail -n 30 $(CTS)/cts.log; false; }
	grep -E '^(CLOCK|TIMING|tns|ENABLE|SCAN|CHECK)' $(CTS)/cts.log
	python3 scripts/check_clock_tree.py $(CTS)/clock_arrivals.tsv --max-skew $(CLOCK_SKEW_LIMIT) \
	    --port-window $(PORT_SKEW_WINDOW) --lead $(SRAM_CLOCK_LEAD) --lead-tolerance $(SRAM_CLOCK_TOLERANCE) \
	    $(clock_queue_bounds)

cts: $(CTS)/$(DESIGN).odb

# GLOBAL ROUTE
GROUTE_SCRIPTS = flow/global_route.tcl flow/corners.tcl flow/timing_report.tcl flow/enable_paths.tcl flow/checks.tcl \
                 flow/path_classes.tcl scripts/path_classes.py \
                 $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc

$(GROUTE)/inputs.sha: FORCE | $(CTS)/$(DESIGN).odb
	$(call stamp,$(CTS)/$(DESIGN).odb $(LAYOUT_COMMON) $(GROUTE_SCRIPTS))

$(GROUTE)/$(DESIGN).odb: $(GROUTE)/inputs.sha
	CTS_DB=$(CTS)/$(DESIGN).odb OUT_DIR=$(GROUTE) \
	    $(LAYOUT) flow/global_route.tcl > $(GROUTE)/groute.log 2>&1 || { tail -n 30 $(GROUTE)/groute.log; false; }
	grep -E '^(TIMING|tns|ENABLE|CHECK)|GRT-(9038|9011|0018)' $(GROUTE)/groute.log
	python3 scripts/path_classes.py --setup $(GROUTE)/classes_setup.tsv --hold $(GROUTE)/classes_hold.tsv \
	    --title 'global route, func mode, setup at SS and hold at FF' | tee $(GROUTE)/classes.md

groute: $(GROUTE)/$(DESIGN).odb

# DETAILED ROUTE
ROUTE_SCRIPTS = flow/detail_route.tcl flow/corners.tcl flow/timing_report.tcl flow/checks.tcl \
                $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc

$(ROUTE)/inputs.sha: FORCE | $(GROUTE)/$(DESIGN).odb
	$(call stamp,$(GROUTE)/$(DESIGN).odb $(LAYOUT_COMMON) $(ROUTE_SCRIPTS))

$(ROUTE)/$(DESIGN).odb: $(ROUTE)/inputs.sha
	GROUTE_DB=$(GROUTE)/$(DESIGN).odb OUT_DIR=$(ROUTE) \
	    $(LAYOUT) flow/detail_route.tcl > $(ROUTE)/route.log 2>&1 || { tail -n 30 $(ROUTE)/route.log; false; }
	grep -E '^CHECK|DRT-0199' $(ROUTE)/route.log | tail -n 4
	test ! -s $(ROUTE)/drc.rpt || { echo "router violations left in $(ROUTE)/drc.rpt"; false; }

route: $(ROUTE)/$(DESIGN).odb

# EARLIER RELEASES
# Each release is built from the sources of its release commit, as release 1.0 is built from its own: git gives
# them into build/release_N_M/src, where their own Makefile builds them alone, with this make's exported settings
# cleared. Release 1.1 is release 1.0 (its make base) with an ECO, and is signed off from its sources, with its
# sign-off output where that Makefile's own checks look for it. Release 1.2 adds the 1.25 GHz grade, whose Makefile
# builds it into build/1g25. Release 1.3 is the low-power revision. The sources of release 1.6's release commit build
# releases 1.4 (make release-1.6-eco), 1.5 (make release-1.6-grade-eco) and 1.6 (make release-1.6-grade-lp-final),
# which are no longer signed off. So no change of this checkout's RTL, constraints, synthesis script or flow settings
# reaches the releases that these sources build. Releases 1.3 to 1.6 are read here for their RTL alone (ERRATA).
R11_COMMIT = d1a6d90734a4dd1cc6f16c87a80e3352d7cbc320
R12_COMMIT = fa55cf52880fa456792ae19a53bffcaad6c6abee
R13_COMMIT = 6b6ad93c5167f002ca130eb3644e7405969dfa8d
R16_COMMIT = efaf443f97dda5ec4aae64d01fa19cd8893ec5fbf
R11        = build/release_1_1
R12        = build/release_1_2
R13        = build/release_1_3
R16        = build/release_1_6
R11_SRC    = $(R11)/src
R12_SRC    = $(R12)/src
R13_SRC    = $(R13)/src
R16_SRC    = $(R16)/src
R11_NAME   = release 1.1, commit $(shell echo $(R11_COMMIT) | cut -c1-7)
R12_NAME   = release 1.2, commit $(shell echo $(R12_COMMIT) | cut -c1-7)
R13_NAME   = release 1.3, commit $(shell echo $(R13_COMMIT) | cut -c1-7)
R16_NAME   = release 1.6, commit $(shell echo $(R16_COMMIT) | cut -c1-7)
R11_FLOW   = $(R11_SRC)/build/flow
R12_FLOW   = $(R12_SRC)/build/1g25
R13_FLOW   = $(R13_SRC)/build/lp
R11_CONFIG = signoff/$(DESIGN).toml
R11_SIGNOFF_OUT = $(R11_SRC)/build/signoff/$(DESIGN)
# The own checks of release 1.1, as its Makefile runs them after its sign-off. The boundary timing check finds the
# sign-off's report by the path that the sign-off read, so it runs from here, with the scripts of those sources.
R11_OWN_STEPS = compare-views test-compare-views own-floorplan own-clock-tree own-enable-slack bench-4state \
                own-scan-shift test-scan-shift-base
# Release 1.1's Makefile reads git for release 1.0's sources and views, so each is given this repository.
EXPORTED     = $(shell sed -n 's/^export \([A-Z_]*\).*/\1/p' Makefile flow/config.mk tools/tools.mk)
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(EXPORTED)) \
                   GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
                   $(MAKE) --no-print-directory -C $(R$(1)_SRC) RUN_NAME='$(R$(1)_NAME)'

.PHONY: release-1.1-src release-1.1 signoff-run-1.1 bench-1.1 early-1.1 check-boundary-timing-1.1 \
        test-boundary-timing-1.1 release-1.2-src release-1.2 release-1.3-src release-1.3 release-1.6-src
$(R11_SRC)/Makefile $(R12_SRC)/Makefile $(R13_SRC)/Makefile $(R16_SRC)/Makefile: build/release_%/src/Makefile: FORCE
	@if [ "$$(cat build/release_$*/commit 2>/dev/null)" != "$(R$(subst _,,$*)_COMMIT)" ] || [ ! -f $@ ]; then \
	    echo "$(@D): the sources of commit $(R$(subst _,,$*)_COMMIT)"; \
	    rm -rf $(@D) build/release_$*/commit && mkdir -p $(@D) && \
	    git archive --format=tar $(R$(subst _,,$*)_COMMIT) | tar -x -C $(@D) && \
	    echo $(R$(subst _,,$*)_COMMIT) > build/release_$*/commit; \
	fi

release-1.1-src: $(R11_SRC)/Makefile
release-1.2-src: $(R12_SRC)/Makefile
release-1.3-src: $(R13_SRC)/Makefile
release-1.6-src: $(R16_SRC)/Makefile

# make release-1.1, release-1.2 and release-1.3 build the synthesized netlist, the final layout and the views of
# each; make release-1.1-TARGET runs any target of its Makefile there.
release-1.1: $(R11_SRC)/Makefile
release-1.2: $(R12_SRC)/Makefile
release-1.3: $(R13_SRC)/Makefile
release-1.1 release-1.2 release-1.3: release-%:
	@echo "make synth final views in $(R$(subst .,,$*)_SRC), $(R$(subst .,,$*)_NAME)"
	@$(call release_make,$(subst .,,$*)) synth final views

release-1.1-%: $(R11_SRC)/Makefile
	@echo "make $* in $(R11_SRC), $(R11_NAME)"
	@$(call release_make,11) $*

release-1.2-%: $(R12_SRC)/Makefile
	@echo "make $* in $(R12_SRC), $(R12_NAME)"
	@$(call release_make,12) $*

release-1.3-%: $(R13_SRC)/Makefile
	@echo "make $* in $(R13_SRC), $(R13_NAME)"
	@$(call release_make,13) $*

release-1.6-%: $(R16_SRC)/Makefile
	@echo "make $* in $(R16_SRC), $(R16_NAME)"
	@$(call release_make,16) $*

# RELEASE 1.5 SOURCES
# Release 1.5's RTL: release 1.2's sources with the RTL fix of release 1.4, eco/rtl_1_5.patch, applied. The tree is
# laid anew when the patch changes.
R15        = build/release_1_5
R15_SRC    = $(R15)/src
R15_PATCH  = eco/rtl_1_5.patch
R15_NAME   = release 1.2 sources with $(R15_PATCH)
R15_FILES  = $(R15)/files.f
R15_STAMP  = $(R12_COMMIT) $(shell sha256sum < $(R15_PATCH) | cut -c1-64)

.PHONY: release-1.5-src
$(R15_SRC)/Makefile: FORCE
	@if [ "$$(cat $(R15)/commit 2>/dev/null)" != "$(R15_STAMP)" ] || [ ! -f $@ ] || [ ! -f $(R15_FILES) ]; then \
	    echo "$(@D): the sources of commit $(R12_COMMIT) with $(R15_PATCH)"; \
	    rm -rf $(@D) $(R15)/commit $(R15_FILES) && mkdir -p $(@D) && \
	    git archive --format=tar $(R12_COMMIT) | tar -x -C $(@D) && \
	    patch=$$(realpath $(R15_PATCH)) && \
	    (cd $(@D) && git init --quiet && git apply --verbose $$patch && rm -rf .git) && \
	    sed 's@^rtl/@$(R15_SRC)/rtl/@' $(@D)/rtl/files.f > $(R15_FILES) && \
	    echo '$(R15_STAMP)' > $(R15)/commit; \
	fi

release-1.5-src: $(R15_SRC)/Makefile

release-1.5-%: $(R15_SRC)/Makefile
	@echo "make $* in $(R15_SRC), $(R15_NAME)"
	@$(call release_make,15) $*

signoff-run-1.1: release-1.1
	signoff run $(R11_CONFIG) $(SIGNOFF_FLAGS) --out $(R11_SIGNOFF_OUT)

# The boundary timing check of release 1.1, on the views and the sign-off output of its own build.
boundary_args = --lef $(R$(1)_FLOW)/views/$(DESIGN).lef --design $(DESIGN) --sdc $(R$(1)_SRC)/constraints/func.sdc \
                --reference-db $(R$(1)_SIGNOFF_OUT)/layout/final.odb --signoff-report $(R$(1)_SIGNOFF_OUT)/report.json \
                --def $(R$(1)_FLOW)/final/$(DESIGN).def --libs SS='$(SLOW_LIBS) $(SRAM_LIB)' \
                --libs FF='$(FAST_LIBS) $(SRAM_LIB)' --spef SS=$(R$(1)_SIGNOFF_OUT)/parasitics/SS.spef \
                --spef FF=$(R$(1)_SIGNOFF_OUT)/parasitics/FF.spef \
                --signoff-timing SS=$(R$(1)_SIGNOFF_OUT)/timing/func/SS \
                --signoff-timing FF=$(R$(1)_SIGNOFF_OUT)/timing/func/FF \
                --tolerance $(BOUNDARY_TOLERANCE) --threads $(THREADS) --cache $(R$(1))/boundary/reference

check-boundary-timing-1.1: check-boundary-timing-%: release-%
	python3 $(R$(subst .,,$*)_SRC)/scripts/check_boundary_timing.py $(call boundary_args,$(subst .,,$*)) \
	    --work $(R$(subst .,,$*))/boundary/check --model SS=$(R$(subst .,,$*)_FLOW)/views/$(DESIGN)_slow.lib \
	    --model FF=$(R$(subst .,,$*)_FLOW)/views/$(DESIGN)_fast.lib

test-boundary-timing-1.1: test-boundary-timing-%: release-%
	python3 $(R$(subst .,,$*)_SRC)/scripts/test_check_boundary_timing.py \
	    --model $(R$(subst .,,$*)_FLOW)/views/$(DESIGN)_slow.lib --corner SS --work $(R$(subst .,,$*))/boundary/faults \
	    -- $(call boundary_args,$(subst .,,$*))

# Release 1.1's RTL is that of its release commit, whose coverage and mutants its release run settled, so CI runs
# its bench alone.
bench-1.1: $(R11_SRC)/Makefile
	signoff run $(R11_CONFIG) --only lock,design,bench --out $(R11_SRC)/build/signoff/bench

early-1.1: $(R11_SRC)/Makefile
	@echo "make place in $(R11_SRC), $(R11_NAME)"
	@$(call release_make,11) place
	signoff run $(R11_CONFIG) --early $(R11_FLOW)/place/$(DESIGN).def --out $(R11_SRC)/build/signoff/early


# FINAL DATABASE, GDS AND PICTURE
ROUTED_CLOCK_SCRIPTS = flow/routed_clock.tcl flow/clock_report.tcl flow/sram_clocks.tcl scripts/check_clock_tree.py
ROUTED_CLOCK_LIMITS  = $(CLOCK_MEAN_SLOW) $(CLOCK_MEAN_FAST) $(CLOCK_MEAN_TOLERANCE) $(CLOCK_SKEW_LIMIT) $(PORT_SKEW_WINDOW) \
                       $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_TOLERANCE) $(SRAM_CLOCK_SLEW) $(SRAM_CLOCK_TAP) \
                       $(clock_mean_bounds) $(CLOCK_QUEUE_PORT) $(clock_queue_bounds)
FINAL_SCRIPTS = flow/extract.tcl flow/final_timing.tcl flow/corners.tcl flow/timing_report.tcl flow/path_classes.tcl \
                scripts/path_classes.py \
                flow/enable_paths.tcl flow/checks.tcl flow/scan_enable.tcl flow/picture.py scripts/def2gds.py \
                $(TIMER_SETTINGS)
# OpenROAD's extractor writes the SPEF. The layout tool's own extraction read 8% more capacitance than sign-off's
# on the layout of commit b8ec571, with the same rules.
EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# Pictures name the commit they were drawn on, or the working tree where it differs from that commit.
RUN_NAME = $(shell git diff-index --quiet HEAD -- 2>/dev/null && echo commit || echo working tree on) \
           $(shell git rev-parse --short HEAD 2>/dev/null)

define finish_layout
	ROUTED_DB=$(ROUTE)/$(DESIGN).odb OUT_DIR=$(FINAL) \
	    $(LAYOUT) flow/finish.tcl > $(FINAL)/final.log 2>&1 || { tail -n 30 $(FINAL)/final.log; false; }
	grep -E '^(SCAN|CHECK)' $(FINAL)/final.log
endef

# The steps after the final database, on the folder given as the first argument. The GDS is the second, the third
# holds more options of the spare cell picture, and the fourth names the sources in the pictures' titles.
define extract_layout
	FINAL_DEF=$(1)/$(DESIGN).def SPEF=$(1)/$(DESIGN).spef \
	    $(EXTRACT) flow/extract.tcl > $(1)/extract.log 2>&1 || { tail -n 30 $(1)/extract.log; false; }
endef

define time_layout
	$(2) FINAL_DB=$(1)/$(DESIGN).odb SPEF=$(1)/$(DESIGN).spef OUT_DIR=$(1) \
	    $(LAYOUT) flow/final_timing.tcl > $(1)/timing.log 2>&1 || { tail -n 30 $(1)/timing.log; false; }
	grep -E '^(TIMING|tns|ENABLE|Design area)' $(1)/timing.log
	python3 scripts/path_classes.py --setup $(1)/classes_setup.tsv --hold $(1)/classes_hold.tsv \
	    --title 'extracted wires, func mode, setup at SS and hold at FF' > $(1)/classes.md
endef

define spare_picture
	python3 flow/picture.py --spares 'spare_(\d+)_' --def $(1)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	    --title '$(DESIGN) spare cells, $(strip $(if $(3),$(3),$(RUN_NAME)))' -o $(1)/spare_cells.png $(2) \
	    >> $(1)/picture.log 2>&1 || { tail -n 30 $(1)/picture.log; false; }
endef

define draw_layout
	python3 scripts/def2gds.py --def $(1)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) --allow-empty '$(SRAM_MASTER)' \
	    --top $(DESIGN) -o $(2)
	python3 flow/picture.py --def $(1)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	    --title '$(DESIGN) final layout, $(strip $(if $(4),$(4),$(RUN_NAME)))' -o $(1)/layout.png \
	    > $(1)/picture.log 2>&1 || { tail -n 30 $(1)/picture.log; false; }
	python3 flow/picture.py --clock-tree --def $(1)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	    --title '$(DESIGN) clock tree, $(strip $(if $(4),$(4),$(RUN_NAME)))' -o $(1)/clock_tree.png \
	    >> $(1)/picture.log 2>&1 || { tail -n 30 $(1)/picture.log; false; }
	$(call spare_picture,$(1),$(3),$(4))
	grep '^PICTURE' $(1)/picture.log
endef

# The spare cell picture alone, for a final layout drawn before the final stage drew it.
.PHONY: spare-picture
spare-picture: $(FINAL)/$(DESIGN).gds
	$(call spare_picture,$(FINAL))
	grep '^PICTURE.*spare' $(FINAL)/picture.log

$(FINAL)/inputs.sha: FORCE | $(ROUTE)/$(DESIGN).odb
	$(call stamp,$(ROUTE)/$(DESIGN).odb $(LAYOUT_COMMON) $(FINAL_SCRIPTS) flow/finish.tcl $(ROUTED_CLOCK_SCRIPTS) \
	    $(if $(HOLD_TRIM_PORT),flow/hold_trim.tcl),$(ROUTED_CLOCK_LIMITS) $(HOLD_TRIM_PORT) $(HOLD_TRIM_SETTINGS))

# With HOLD_TRIM_PORT set, the endpoints of that port whose hold slack at FF lies under HOLD_TRIM_TARGET get faster
# clock gates and slower data cells of the same footprint after the first timing on extracted wires, where the
# margins allow, and those whose setup at SS lies under HOLD_TRIM_SETUP_FLOOR get faster cells where the port's hold
# allows (flow/hold_trim.tcl); the layout is then extracted and timed again. The chip top reads the port's hold
# requirement at FF from the fastest of those paths. On five layouts at 800 ps the model's requirement lay 24.7 to
# 27.5 ps under the FF mean register arrival less the fastest slack (runs/port_window_1_7.rst), so with the mean near
# 145 ps a target of 15 ps puts it at least 2 ps under release 1.6's 107.95 ps on the rising edge. The setup margin
# of 4 ps lies above the 1 ps by which sign-off's setup has differed from the flow's on these paths.
HOLD_TRIM_PORT ?=
export HOLD_TRIM_TARGET = 15
export HOLD_TRIM_ROUNDS = 3
export HOLD_TRIM_SETUP_MARGIN = 4
export HOLD_TRIM_HOLD_MARGIN = 5
# The setup floor is that 1 ps and half a ps more.
export HOLD_TRIM_SETUP_FLOOR = 1.5
HOLD_TRIM_SETTINGS = $(HOLD_TRIM_TARGET) $(HOLD_TRIM_ROUNDS) $(HOLD_TRIM_SETUP_MARGIN) $(HOLD_TRIM_HOLD_MARGIN) \
                     $(HOLD_TRIM_SETUP_FLOOR)
define trim_hold
	FINAL_DB=$(1)/$(DESIGN).odb SPEF=$(1)/$(DESIGN).spef HOLD_TRIM_PORT=$(HOLD_TRIM_PORT) OUT_DIR=$(1) \
	    $(LAYOUT) flow/hold_trim.tcl > $(1)/hold_trim.log 2>&1 || { tail -n 30 $(1)/hold_trim.log; false; }
	grep '^TRIM' $(1)/hold_trim.log
	$(call extract_layout,$(1))
	$(call time_layout,$(1))
endef

$(FINAL)/$(DESIGN).gds: $(FINAL)/inputs.sha
	$(finish_layout)
	$(call extract_layout,$(FINAL))
	$(call time_layout,$(FINAL))
	$(if $(HOLD_TRIM_PORT),$(call trim_hold,$(FINAL)))
	$(call draw_layout,$(FINAL),$@)
	$(MAKE) --no-print-directory routed-clock ROUTED_CLOCK_FINAL=$(FINAL) ROUTED_CLOCK_OUT=$(FINAL)/clock \
	    ROUTED_CLOCK_KEEP='the routed clock misses its limits; the layout is kept, and make own-clock-tree fails'

final: $(FINAL)/$(DESIGN).gds

# HAND-OFF VIEWS
VIEW_SCRIPTS = flow/views.tcl flow/timing_view.tcl flow/corners.tcl flow/abstract_obstructions.py flow/liberty_figures.py \
               flow/scan_description.py scripts/scan_shift.py $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
VIEW_HEADER = Generated by make views from the final layout; make release-views copies it to views/. Do not edit.
VIEW_FINAL     = $(SIGNED)/final
VIEW_PLACE_LOG = $(SIGNED)/place/place.log

$(VIEWS)/inputs.sha: FORCE | $(VIEW_FINAL)/$(DESIGN).gds
	$(call stamp,$(VIEW_FINAL)/$(DESIGN).odb $(VIEW_FINAL)/$(DESIGN).spef $(VIEW_FINAL)/$(DESIGN).gds $(VIEW_PLACE_LOG) \
	    $(LAYOUT_COMMON) $(VIEW_SCRIPTS) $(TIMER_SETTINGS))

# The timing models come from the final stage's SPEF, which sign-off's extraction matches, with one corner a session
# and an SDC without set_driving_cell. All other views are written once.
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha
	find $(VIEWS) -mindepth 1 ! -name inputs.sha -delete
	FINAL_DB=$(VIEW_FINAL)/$(DESIGN).odb SPEF=$(VIEW_FINAL)/$(DESIGN).spef OUT_DIR=$(VIEWS) \
	    $(LAYOUT) flow/views.tcl > $(VIEWS)/views.log 2>&1 || { tail -n 30 $(VIEWS)/views.log; false; }
	python3 flow/abstract_obstructions.py $(VIEWS)/$(DESIGN)_abstract.lef --tech-lef $(TECH_LEF) \
	    --horizontal-layer $(PIN_LAYER_HORIZONTAL) --vertical-layer $(PIN_LAYER_VERTICAL) --header '$(VIEW_HEADER)' -o $@
	sed '/set_driving_cell/d' $(CONSTRAINTS_DIR)/func.sdc > $(VIEWS)/func_model.sdc
	for corner in slow fast; do \
	    FINAL_DB=$(VIEW_FINAL)/$(DESIGN).odb SPEF=$(VIEW_FINAL)/$(DESIGN).spef VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/func_model.sdc \
	    OUT_DIR=$(VIEWS) \
	        $(LAYOUT) flow/timing_view.tcl > $(VIEWS)/timing_$$corner.log 2>&1 || { tail -n 30 $(VIEWS)/timing_$$corner.log; exit 1; }; \
	    python3 flow/liberty_figures.py $(VIEWS)/$(DESIGN)_$${corner}_raw.lib --power $(VIEWS)/$(DESIGN)_$$corner.power.json \
	        --lef $@ --header '$(VIEW_HEADER)' -o $(VIEWS)/$(DESIGN)_$$corner.lib || exit 1; \
	done
	python3 flow/scan_description.py --netlist $(VIEWS)/$(DESIGN).v --top $(DESIGN) --liberty $(SLOW_LIBS) \
	    --sram-model $(PLATFORM_DIR)/verilog/$(SRAM_MASTER).v --chains $(SCAN_CHAINS) --stitch-report $(VIEW_PLACE_LOG) \
	    --shift-sdc $(CONSTRAINTS_DIR)/shift.sdc --func-sdc $(CONSTRAINTS_DIR)/func.sdc --spares '$(SPARE_NAMES)' \
	    --header 'Generated by make views from the final netlist. Do not edit.' -o $(VIEWS)/$(DESIGN)_scan.json
	mkdir -p $(VIEWS)/constraints
	cp $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(VIEWS)/constraints/
	cp $(VIEW_FINAL)/$(DESIGN).gds $(VIEW_FINAL)/$(DESIGN).spef $(VIEWS)/
	ls $(VIEWS)

views: $(VIEWS)/$(DESIGN).lef

# RELEASE VIEWS
# The abstract and the two timing models that chip integration takes. They are committed under views/ with the
# level's name in theirs, and the sign-off's rebuilt check compares them with the ones just built.
RELEASE = views
RELEASE_FILES = $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

.PHONY: release-views check-boundary-timing test-boundary-timing
release-views: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(RELEASE)
	for file in $(RELEASE_FILES); do \
	    head -n 1 $(VIEWS)/$$file | grep -q 'Generated by make views' || { echo "$(VIEWS)/$$file: no generated header"; exit 1; }; \
	    cp $(VIEWS)/$$file $(RELEASE)/$$(echo $$file | sed 's/^$(DESIGN)/$(DESIGN)_$(GRADE)/'); \
	done
	ls -l $(RELEASE)/$(DESIGN)_$(GRADE)*

# BOUNDARY TIMING
# The timing models stand as one cell in a wrapper, under the functional SDC with each port budget moved from its
# reference register to the clock port, and their port slacks are compared with the block's own on sign-off's
# database at SS and FF. The models' tables interpolate in slew and see the clock's driver through one pin
# capacitance, which cost up to 0.8 ps on the layouts of commits 844854a and 85595a0. 2 ps allows for that and
# stays well under the errors seen from another extraction (5 to 10 ps), inputs timed as switching together (15 ps)
# or a lost derate (20 to 30 ps).
BOUNDARY ?= build/boundary
BOUNDARY_SIGNOFF = $(SIGNOFF_OUT)
BOUNDARY_TOLERANCE = 2
BOUNDARY_ARGS = --lef $(VIEWS)/$(DESIGN).lef --design $(DESIGN) --sdc $(CONSTRAINTS_DIR)/func.sdc \
                --reference-db $(BOUNDARY_SIGNOFF)/layout/final.odb --signoff-report $(BOUNDARY_SIGNOFF)/report.json \
                --def $(VIEW_FINAL)/$(DESIGN).def --libs SS='$(SLOW_LIBS) $(SRAM_LIB)' --libs FF='$(FAST_LIBS) $(SRAM_LIB)' \
                --spef SS=$(BOUNDARY_SIGNOFF)/parasitics/SS.spef --spef FF=$(BOUNDARY_SIGNOFF)/parasitics/FF.spef \
                --signoff-timing SS=$(BOUNDARY_SIGNOFF)/timing/func/SS --signoff-timing FF=$(BOUNDARY_SIGNOFF)/timing/func/FF \
                --tolerance $(BOUNDARY_TOLERANCE) --threads $(THREADS) --cache $(BOUNDARY)/reference

check-boundary-timing: $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_boundary_timing.py $(BOUNDARY_ARGS) --work $(BOUNDARY)/check \
	    --model SS=$(VIEWS)/$(DESIGN)_slow.lib --model FF=$(VIEWS)/$(DESIGN)_fast.lib

# Copies of the SS model with one arc taken out and with one arc 20 ps slower must each fail the check.
test-boundary-timing: $(VIEWS)/$(DESIGN).lef
	python3 scripts/test_check_boundary_timing.py --model $(VIEWS)/$(DESIGN)_slow.lib --corner SS \
	    --work $(BOUNDARY)/faults -- $(BOUNDARY_ARGS)

# PORTS AGAINST THE RELEASE IN USE
# A new layout's timing models against those of the release that chips at its speed took before, as committed at
# release 1.6's release commit, port by port at the SDC's driver and load. Every port figure that moves by more than
# 1 ps must be listed with its cause in PORT_CHANGES, which is written once the new views exist, so the comparison
# fails until then. PORT_BOUNDS names requirements that must not rise at all. Release 1.8 is held to release 1.4's
# models, and release 1.7 to release 1.6's (the grade-lp- steps).
PORT_REFERENCE ?= $(RELEASE)/$(DESIGN)_lp
PORT_CHANGES   ?= $(RELEASE)/changes_from_1_4.tsv
PORT_BOUNDS    ?=
COMPARE        ?= build/compare
PORT_MODELS     = $(COMPARE)/reference
PORT_DRIVER     = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' $(CONSTRAINTS_DIR)/func.sdc)
PORT_LOAD       = $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(CONSTRAINTS_DIR)/func.sdc)
PORT_ARGS = --driver-lib slow=$(filter %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS)) \
            --driver-lib fast=$(filter %_INVBUF_RVT_FF_nldm_220122.lib.gz,$(FAST_LIBS)) \
            --driver-cell '$(PORT_DRIVER)' --load '$(PORT_LOAD)'

.PHONY: compare-ports test-compare-ports
$(PORT_MODELS)_fast.lib $(PORT_MODELS)_slow.lib: $(PORT_MODELS)_%.lib: FORCE
	mkdir -p $(COMPARE)
	git show $(R16_COMMIT):$(PORT_REFERENCE)_$*.lib > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

compare-ports: $(VIEWS)/$(DESIGN).lef $(PORT_MODELS)_slow.lib $(PORT_MODELS)_fast.lib
	python3 scripts/compare_ports.py $(PORT_ARGS) --explained $(PORT_CHANGES) $(addprefix --no-higher ,$(PORT_BOUNDS)) \
	    $(foreach corner,slow fast,--reference $(corner)=$(PORT_MODELS)_$(corner).lib \
	                               --model $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib)

# Copies of the reference's FF model with the bounded hold 1 ps higher, with an unexplained port 3 ps later, with a
# port taken out and with a garbled value must each fail, as must an explanation that matches no move and a corner
# without its model.
test-compare-ports: $(PORT_MODELS)_fast.lib
	rm -rf $(COMPARE)/port_faults
	python3 scripts/test_compare_ports.py --reference $(PORT_MODELS)_fast.lib --corner fast \
	    --driver-lib $(filter %_INVBUF_RVT_FF_nldm_220122.lib.gz,$(FAST_LIBS)) --work $(COMPARE)/port_faults \
	    -- --driver-cell '$(PORT_DRIVER)' --load '$(PORT_LOAD)'

# ABSTRACT AGAINST AN EARLIER RELEASE
# A revision that keeps the pins and outline of an earlier release (LEF_RELEASE, 1.1 or 1.2) reports whether its
# abstract equals that release's, as committed at its release commit. This is not required, since the obstructions
# follow the routing.
LEF_RELEASE ?= 1.1
R11_LEF      = $(RELEASE)/$(DESIGN).lef
R12_LEF      = $(RELEASE)/$(DESIGN)_1g25.lef
LEF_REFERENCE = $(R$(subst .,,$(LEF_RELEASE))_COMMIT):$(R$(subst .,,$(LEF_RELEASE))_LEF)

.PHONY: compare-lef
compare-lef: $(VIEWS)/$(DESIGN).lef
	test -n '$(R$(subst .,,$(LEF_RELEASE))_LEF)' || { echo "LEF_RELEASE=$(LEF_RELEASE): no abstract is named for it"; false; }
	mkdir -p $(COMPARE)
	git show $(LEF_REFERENCE) > $(COMPARE)/release_$(subst .,_,$(LEF_RELEASE)).lef
	if cmp -s $(COMPARE)/release_$(subst .,_,$(LEF_RELEASE)).lef $(VIEWS)/$(DESIGN).lef; then \
	    echo "LEF equal to release $(LEF_RELEASE)'s"; \
	else echo "LEF differs from release $(LEF_RELEASE)'s in $$(diff $(COMPARE)/release_$(subst .,_,$(LEF_RELEASE)).lef \
	    $(VIEWS)/$(DESIGN).lef | grep -c '^[<>]') lines"; fi

# RELEASE 1.7
# The low-power revision laid out afresh at the grade's 800 ps from this checkout's RTL, flow and settings, in
# build/1g25_lp: make grade-lp-final, make grade-lp-signoff-run, make grade-lp-TARGET. Its constraints are this
# checkout's with the grade's period, which make grade-lp-constraints writes into constraints/1g25_lp and CI
# requires to be current. Its models are held to release 1.6's, and the hold requirement of pix_out_ready at FF must
# not rise, because the chip top has only 5.6 ps of hold there (design review H2).
LP_GRADE_CONSTRAINTS = constraints/1g25_lp
LP_GRADE_PERIOD      = 800
lp_grade_sdc = { echo "\# Generated by make grade-lp-constraints from $(1) with the grade's period. Do not edit."; \
                 sed -e 's/^set \(functional_\)\{0,1\}period [0-9]*$$/set \1period $(LP_GRADE_PERIOD)/' \
                     -e 's/of the 1\.125 GHz block/of the 1.25 GHz grade/' $(1); }
GRADE_LP_SETTINGS = GRADE=1g25_lp SIGNED=build/1g25_lp SIGNOFF_SOURCES=release-1.2 \
                    CONSTRAINTS_DIR=$(LP_GRADE_CONSTRAINTS) SDC=$(LP_GRADE_CONSTRAINTS)/func.sdc \
                    BOUNDARY=build/boundary_1g25_lp SCAN=build/scan_1g25_lp COMPARE=build/compare_1g25_lp \
                    CLOCK_MEAN_SLOW=$(LP_GRADE_CLOCK_MEAN_SLOW) CLOCK_MEAN_FAST=$(LP_GRADE_CLOCK_MEAN_FAST) \
                    CLOCK_MEAN_EARLY_SLOW=$(LP_GRADE_CLOCK_MEAN_EARLY_SLOW) CLOCK_MEAN_LATE_SLOW=$(LP_GRADE_CLOCK_MEAN_LATE_SLOW) \
                    CLOCK_MEAN_EARLY_FAST=$(LP_GRADE_CLOCK_MEAN_EARLY_FAST) CLOCK_MEAN_LATE_FAST=$(LP_GRADE_CLOCK_MEAN_LATE_FAST) \
                    CLOCK_SKEW_LIMIT=$(LP_GRADE_CLOCK_SKEW_LIMIT) PORT_SKEW_WINDOW=$(LP_GRADE_PORT_SKEW_WINDOW) \
                    SRAM_CLOCK_LEAD=$(LP_GRADE_SRAM_CLOCK_LEAD) SRAM_CLOCK_TOLERANCE=$(LP_GRADE_SRAM_CLOCK_TOLERANCE) \
                    SRAM_CLOCK_SLEW=$(LP_GRADE_SRAM_CLOCK_SLEW) SRAM_CLOCK_TAP=$(LP_GRADE_SRAM_CLOCK_TAP) \
                    CLOCK_QUEUE_PORT=$(LP_GRADE_CLOCK_QUEUE_PORT) \
                    CLOCK_QUEUE_EARLIEST_SLOW=$(LP_GRADE_CLOCK_QUEUE_EARLIEST_SLOW) \
                    CLOCK_QUEUE_LATEST_SLOW=$(LP_GRADE_CLOCK_QUEUE_LATEST_SLOW) \
                    CLOCK_QUEUE_EARLIEST_FAST=$(LP_GRADE_CLOCK_QUEUE_EARLIEST_FAST) \
                    CLOCK_QUEUE_LATEST_FAST=$(LP_GRADE_CLOCK_QUEUE_LATEST_FAST) \
                    LEF_RELEASE=1.2 IR_TARGET=$(LP_GRADE_IR_TARGET) HOLD_TRIM_PORT=pix_out_ready \
                    QUEUE_PORT_DELAY='$(LP_GRADE_QUEUE_PORT_DELAY)' \
                    PORT_GATE_GUARD=$(LP_GRADE_PORT_GATE_GUARD) SRAM_CLOCK_GATE_SETBACK=$(LP_GRADE_SRAM_CLOCK_GATE_SETBACK) \
                    PORT_REFERENCE=$(RELEASE)/$(DESIGN)_1g25_lp PORT_CHANGES=$(RELEASE)/changes_from_1_6.tsv \
                    PORT_BOUNDS=fast:pix_out_ready:hold

.PHONY: grade-lp-constraints check-grade-lp-constraints
grade-lp-constraints:
	mkdir -p $(LP_GRADE_CONSTRAINTS)
	for mode in func shift; do \
	    $(call lp_grade_sdc,constraints/$$mode.sdc) > $(LP_GRADE_CONSTRAINTS)/$$mode.sdc; \
	    grep -q '^set \(functional_\)\{0,1\}period $(LP_GRADE_PERIOD)$$' $(LP_GRADE_CONSTRAINTS)/$$mode.sdc \
	        || { echo "constraints/$$mode.sdc: no period line"; exit 1; }; \
	done

check-grade-lp-constraints:
	for mode in func shift; do \
	    $(call lp_grade_sdc,constraints/$$mode.sdc) | cmp - $(LP_GRADE_CONSTRAINTS)/$$mode.sdc \
	        || { echo "$(LP_GRADE_CONSTRAINTS)/$$mode.sdc is not current: make grade-lp-constraints"; exit 1; }; \
	done

grade-lp-%:
	@echo "make $* for release 1.7"
	@$(MAKE) --no-print-directory $* $(GRADE_LP_SETTINGS)

# STATIC IR SHARE
# The specification's 3% of drop is shared with the chip's grid, so a level may hold its worst rail to an own
# IR_TARGET (%), read from its last whole sign-off. A copy of that report just over the target must fail.
IR_TARGET ?= $(LP_IR_TARGET)
.PHONY: own-ir test-own-ir
own-ir:
	test -n '$(IR_TARGET)' || { echo "no IR_TARGET for $(GRADE)"; false; }
	python3 scripts/check_figure.py $(SIGNOFF_OUT)/report.json --figure ir_drop_pct --max $(IR_TARGET) \
	    --why "the chip's grid keeps the rest of the specification's 3%"

test-own-ir:
	test -n '$(IR_TARGET)' || { echo "no IR_TARGET for $(GRADE)"; false; }
	mkdir -p $(SIGNOFF)/ir_faults
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["ir_drop_pct"] = float(sys.argv[2]) + 0.01; json.dump(report, open(sys.argv[3], "w"))' \
	    $(SIGNOFF_OUT)/report.json $(IR_TARGET) $(SIGNOFF)/ir_faults/$(GRADE).json
	if python3 scripts/check_figure.py $(SIGNOFF)/ir_faults/$(GRADE).json --figure ir_drop_pct --max $(IR_TARGET); then \
	    echo "test-own-ir: a drop over the target passed"; false; fi
	echo "test-own-ir: a drop 0.01% over the target failed, as it must"

# SIGN-OFF
# The sign-off tool runs whole on the final layout, then the project's own checks of the targets that it does not
# measure. Each step runs even when an earlier one failed, and the last line counts them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Release 1.1 is signed off from its own sources (make release-1.1), with its own checks run by its own Makefile,
# and the errata of releases 1.1 to 1.6 are shown on their RTL. Releases 1.8 and 1.7 (the grade-lp- steps) are this
# checkout's layouts, each with the own checks of a new layout: its IR share, its models against those of the
# release that it replaces port by port, and its abstract against that of the release whose pins it keeps.
LAYOUT_OWN_STEPS = signoff-run own-ir test-own-ir check-boundary-timing test-boundary-timing compare-ports \
                   test-compare-ports compare-lef own-floorplan own-clock-tree test-routed-clock own-enable-slack \
                   bench-4state admission-bench own-scan-shift test-scan-shift cases gap-cases test-gap-cases
SIGNOFF_STEPS = signoff-run-1.1 check-boundary-timing-1.1 test-boundary-timing-1.1 $(addprefix release-1.1-,$(R11_OWN_STEPS)) \
                errata-1.1 errata-1.2 errata-1.3 errata-1.5 errata-1.6 $(LAYOUT_OWN_STEPS) \
                release-1.2 $(addprefix grade-lp-,$(LAYOUT_OWN_STEPS))

# The releases whose builds the configuration reads beside the layout: those of its frozen table's start.
SIGNOFF_SOURCES ?= release-1.1
signoff-run: $(SIGNED)/synth/$(DESIGN).v $(VIEW_FINAL)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(SIGNOFF_SOURCES)
	signoff run $(CONFIG) -D build=$(SIGNED) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

own-floorplan: $(VIEW_FINAL)/$(DESIGN).gds
	python3 scripts/check_floorplan.py --def $(VIEW_FINAL)/$(DESIGN).def --config flow/config.mk \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# The tree stage's arrivals, or with OWN_CLOCK_ROUTED=FOLDER the routed tables that make routed-clock wrote there,
# as for a layout whose tree was not rebuilt.
OWN_CLOCK_ROUTED ?= $(VIEW_FINAL)/clock
own-clock-tree: $(if $(OWN_CLOCK_ROUTED),$(VIEW_FINAL),$(FINAL))/$(DESIGN).gds
	python3 scripts/check_clock_tree.py \
	    $(if $(OWN_CLOCK_ROUTED),$(call routed_clock_tables,$(OWN_CLOCK_ROUTED)),$(CTS)/clock_arrivals.tsv) \
	    --max-skew $(CLOCK_SKEW_LIMIT) --port-window $(PORT_SKEW_WINDOW) --lead $(SRAM_CLOCK_LEAD) \
	    --lead-tolerance $(SRAM_CLOCK_TOLERANCE) $(clock_queue_bounds)

# ROUTED CLOCK
# The clock of a final layout on its extracted wires, in one session a corner, judged by the own clock tree check with
# the mean register arrival and the SRAM clock edges as well: make routed-clock ROUTED_CLOCK_FINAL=FOLDER, where
# FOLDER holds the final database and its SPEF. It fails when a limit is missed, unless ROUTED_CLOCK_KEEP gives a
# line to print instead. The final stage gives one, so that a layout that misses is kept, and make own-clock-tree,
# which make signoff runs on the same tables, fails. It has no make prerequisite, so that a stage that writes FOLDER
# can call it.
ROUTED_CLOCK_FINAL ?= $(VIEW_FINAL)
ROUTED_CLOCK_OUT   ?= $(ROUTED_CLOCK_FINAL)/clock
routed_clock_tables = $(1)/clock_arrivals.tsv --slews $(1)/clock_slews.tsv --sram-tap $(SRAM_CLOCK_TAP) \
                      --sram-slew $(SRAM_CLOCK_SLEW) \
                      --mean-reference slow=$(CLOCK_MEAN_SLOW) --mean-reference fast=$(CLOCK_MEAN_FAST) \
                      --mean-tolerance $(CLOCK_MEAN_TOLERANCE) $(clock_mean_bounds)

# A grade may give the mean a bound of its own on each side at each corner, in place of CLOCK_MEAN_TOLERANCE. With
# CLOCK_QUEUE_PORT set, the tables list the registers that capture that port, and each must arrive within its
# corner's window of the register nearest the mean, both at the tree stage and routed. Left empty, as for releases
# 1.4 and 1.5, neither is judged and the tables are as before.
CLOCK_MEAN_EARLY_SLOW =
CLOCK_MEAN_LATE_SLOW  =
CLOCK_MEAN_EARLY_FAST =
CLOCK_MEAN_LATE_FAST  =
clock_mean_bounds = $(if $(CLOCK_MEAN_EARLY_SLOW),--mean-early slow=$(CLOCK_MEAN_EARLY_SLOW)) \
                    $(if $(CLOCK_MEAN_LATE_SLOW),--mean-late slow=$(CLOCK_MEAN_LATE_SLOW)) \
                    $(if $(CLOCK_MEAN_EARLY_FAST),--mean-early fast=$(CLOCK_MEAN_EARLY_FAST)) \
                    $(if $(CLOCK_MEAN_LATE_FAST),--mean-late fast=$(CLOCK_MEAN_LATE_FAST))
export CLOCK_QUEUE_PORT =
# With QUEUE_PORT_DELAY (cells) set as well, CLOCK_QUEUE_PORT meets those cells at its pin before setup repair
# (flow/cts.tcl).
export QUEUE_PORT_DELAY =
# With PORT_GATE_GUARD set, the clock gates of port registers near the port window's late end are resized at the tree
# stage (flow/cts.tcl).
export PORT_GATE_GUARD =
CLOCK_QUEUE_EARLIEST_SLOW =
CLOCK_QUEUE_LATEST_SLOW   =
CLOCK_QUEUE_EARLIEST_FAST =
CLOCK_QUEUE_LATEST_FAST   =
clock_queue_bounds = $(if $(CLOCK_QUEUE_PORT),--queue-window slow=$(CLOCK_QUEUE_EARLIEST_SLOW):$(CLOCK_QUEUE_LATEST_SLOW) \
                     --queue-window fast=$(CLOCK_QUEUE_EARLIEST_FAST):$(CLOCK_QUEUE_LATEST_FAST))

.PHONY: routed-clock test-routed-clock
routed-clock:
	test -f $(ROUTED_CLOCK_FINAL)/$(DESIGN).odb && test -f $(ROUTED_CLOCK_FINAL)/$(DESIGN).spef
	rm -rf $(ROUTED_CLOCK_OUT)
	mkdir -p $(ROUTED_CLOCK_OUT)
	for corner in slow fast; do \
	    FINAL_DB=$(ROUTED_CLOCK_FINAL)/$(DESIGN).odb SPEF=$(ROUTED_CLOCK_FINAL)/$(DESIGN).spef ROUTED_CLOCK_CORNER=$$corner \
	    OUT_DIR=$(ROUTED_CLOCK_OUT) \
	        $(LAYOUT) flow/routed_clock.tcl > $(ROUTED_CLOCK_OUT)/clock_$$corner.log 2>&1 || { tail -n 30 $(ROUTED_CLOCK_OUT)/clock_$$corner.log; exit 1; }; \
	done
	for table in clock_arrivals clock_slews; do \
	    awk 'FNR == 1 && NR > 1 { if ($$0 != header) exit 1; next } NR == 1 { header = $$0 } 1' \
	        $(ROUTED_CLOCK_OUT)/$${table}_slow.tsv $(ROUTED_CLOCK_OUT)/$${table}_fast.tsv > $(ROUTED_CLOCK_OUT)/$$table.tsv \
	        || { echo "$(ROUTED_CLOCK_OUT): the two corners' $$table tables have different columns"; exit 1; }; \
	done
	python3 scripts/check_clock_tree.py $(call routed_clock_tables,$(ROUTED_CLOCK_OUT)) --max-skew $(CLOCK_SKEW_LIMIT) \
	    --port-window $(PORT_SKEW_WINDOW) --lead $(SRAM_CLOCK_LEAD) --lead-tolerance $(SRAM_CLOCK_TOLERANCE) \
	    $(clock_queue_bounds) | tee $(ROUTED_CLOCK_OUT)/check.txt $(if $(ROUTED_CLOCK_KEEP),|| echo "$(ROUTED_CLOCK_KEEP)")

# Copies of the routed tables with one fault each must fail the check.
test-routed-clock:
	python3 scripts/test_check_clock_tree.py --tables $(ROUTED_CLOCK_OUT) --work $(ROUTED_CLOCK_OUT)/faults \
	    --sram-tap $(SRAM_CLOCK_TAP) --sram-slew $(SRAM_CLOCK_SLEW) \
	    --mean-reference slow=$(CLOCK_MEAN_SLOW) --mean-reference fast=$(CLOCK_MEAN_FAST) \
	    --mean-tolerance $(CLOCK_MEAN_TOLERANCE) -- --max-skew $(CLOCK_SKEW_LIMIT) --port-window $(PORT_SKEW_WINDOW) \
	    --lead $(SRAM_CLOCK_LEAD) --lead-tolerance $(SRAM_CLOCK_TOLERANCE) $(clock_mean_bounds) $(clock_queue_bounds)

# The enable's worst setup slack by endpoint group on the final layout, the record of the specification's
# requirement 8.
own-enable-slack: $(VIEW_FINAL)/$(DESIGN).gds
	grep -E '^ENABLE' $(VIEW_FINAL)/timing.log | tee $(VIEW_FINAL)/enable_slack.txt
	test $$(grep -c 'worst slack' $(VIEW_FINAL)/enable_slack.txt) -eq 4

own-scan-shift: $(VIEW_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(VIEW_FINAL)/$(DESIGN).v SCAN_STITCH_REPORT=$(VIEW_PLACE_LOG)

# TIMING BY PATH CLASS
# Sign-off's timing alone on the final layout, in a folder of its own, with its slacks by path class beside the
# flow's ($(VIEW_FINAL)/classes.md). The table is written whatever the verdict, and the verdict is the exit status.
CLASSES_OUT = $(SIGNOFF)/classes_$(GRADE)
.PHONY: timing-classes
timing-classes: $(VIEW_FINAL)/$(DESIGN).gds
	status=0; signoff run $(CONFIG) -D build=$(SIGNED) --only timing --out $(CLASSES_OUT) > $(VIEW_FINAL)/classes_signoff.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail' $(VIEW_FINAL)/classes_signoff.log; \
	python3 scripts/path_classes.py --signoff --setup $(CLASSES_OUT)/timing/func/SS/sta.tsv \
	    --hold $(CLASSES_OUT)/timing/func/FF/sta.tsv --title 'sign-off, func mode, setup at SS and hold at FF' \
	    > $(VIEW_FINAL)/classes_signoff.md || status=1; \
	exit $$status

# POWER BY UNIT
# Sign-off's per-instance power report of the last whole run, by unit and by kind, with each SRAM's clock pin apart
# and its ce_in and we_in duty. POWER_SIGNOFF names another run's output folder, such as release 1.1's.
# POWER_COMPARE puts a second run's tables beside these, with that run's limits in POWER_COMPARE_LIMITS, and
# POWER_BUDGET adds a budget by unit; release 1.6 takes its own by default.
POWER_SIGNOFF        ?= $(SIGNOFF_OUT)
POWER_LIMITS         ?= signoff/$(DESIGN)_$(GRADE).limits.toml
POWER_COMPARE        ?=
POWER_COMPARE_LIMITS ?= $(POWER_LIMITS)
POWER_BUDGET_1g25_lp  = runs/power_budget_1g25_lp.tsv
POWER_BUDGET         ?= $(POWER_BUDGET_$(GRADE))
.PHONY: power-by-unit test-power-by-unit
power-by-unit:
	python3 scripts/power_by_unit.py $(POWER_SIGNOFF) --limits $(POWER_LIMITS) \
	    $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-limits $(POWER_COMPARE_LIMITS)) \
	    $(if $(POWER_BUDGET),--budget $(POWER_BUDGET))

test-power-by-unit:
	python3 scripts/test_power_by_unit.py --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) \
	    --budget $(or $(POWER_BUDGET),$(POWER_BUDGET_1g25_lp)) --work $(BUILD)/power_faults

# IR MAP
# The static drop of each supply net, drawn from the node voltages of the last sign-off run. It builds nothing,
# and stops when the final DEF changed after that run.
IR_MAP ?= $(SIGNOFF)/ir_map.png
.PHONY: ir-map
ir-map:
	@mkdir -p $(dir $(IR_MAP))
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json \
	    --def $(VIEW_FINAL)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	    --title '$(DESIGN) static IR drop of the last sign-off run' -o $(IR_MAP)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "=== $$step $$result"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# EQUIVALENCE
$(EQUIV)/inputs.sha: FORCE | $(PLACE)/$(DESIGN).odb
	$(call stamp,$(PLACE)/$(DESIGN).odb $(RTL_FILELIST) $(RTL_FILES) $(EQUIVALENCE_TOOL_FILES),$(SETTINGS))

$(EQUIV)/passed: $(EQUIV)/inputs.sha
	$(call run_equivalence,$(PLACE)/$(DESIGN).v,$(SYNTH)/stages,$(EQUIV)/run)
	touch $@

equivalence: $(EQUIV)/passed

# CHECKS
early: $(PLACE)/$(DESIGN).odb
	signoff run $(CONFIG) -D build=$(BUILD) --early $(PLACE)/$(DESIGN).def --out $(SIGNOFF)/early_$(GRADE)

check-floorplan: $(PLACE)/$(DESIGN).odb
	python3 scripts/check_floorplan.py --def $(PLACE)/$(DESIGN).def --config flow/config.mk \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

test-check-floorplan: $(PLACE)/$(DESIGN).odb
	python3 scripts/test_check_floorplan.py --def $(PLACE)/$(DESIGN).def --config flow/config.mk \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --work $(CHECK)

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF)/bench_$(GRADE)

# Four-state runs of every bench test, for unknown control outputs after reset.
bench-4state:
	$(call run_bench_4state)

# ADMISSION BENCH
# The admission bench in four states on this checkout's RTL, at the level's period, with the seeds of the sign-off
# configurations. make test-admission-bench runs it on a copy of the RTL with ADMISSION_FAULT applied, which takes the
# first word after a status packet one enabled edge late when the pipeline stalls with bin 62 in S1, and every seed
# must fail there.
ADMISSION       = build/admission_$(GRADE)
ADMISSION_FAULT = tests/faults/status_hold_bin62.patch
ADMISSION_SEEDS = 1 2 3
.PHONY: admission-bench test-admission-bench
admission-bench:
	$(call run_admission_bench,$(RTL_FILELIST),$(ADMISSION)/checkout)

test-admission-bench:
	rm -rf $(ADMISSION)/fault
	mkdir -p $(ADMISSION)/fault
	cp -r rtl $(ADMISSION)/fault/
	patch -s -d $(ADMISSION)/fault -p1 < $(ADMISSION_FAULT)
	sed 's@^rtl/@$(ADMISSION)/fault/rtl/@' $(RTL_FILELIST) > $(ADMISSION)/fault/files.f
	status=0; $(call run_admission_bench,$(ADMISSION)/fault/files.f,$(ADMISSION)/fault/run) \
	    > $(ADMISSION)/fault/runs.log || status=$$?; \
	cat $(ADMISSION)/fault/runs.log; \
	test $$status -eq 1 || { echo "test-admission-bench: exit $$status on the planted fault, where a failed run exits 1"; false; }
	late=$$(grep -c '^FAIL .*BENCH FAIL .*pix_in_ready 0, expected 1: .*status hold of input word [0-9]* at enabled edge 64 of 64' \
	    $(ADMISSION)/fault/runs.log); \
	test $$late -eq $(words $(ADMISSION_SEEDS)) || \
	    { echo "test-admission-bench: $$late of $(words $(ADMISSION_SEEDS)) seeds saw the late word"; false; }
	echo "test-admission-bench: every seed failed on the word after a status packet, as it must"

model-test:
	python3 -m unittest discover -s model

# PACKETS CASES
# Each case of the packets run alone, and the runs of CASES_TESTS whole, in two and four states, on the RTL of the
# tree CASES_RTL with this checkout's bench and cases, at the period of the constraints in use. CASES_EXPECT_FAIL
# names the cases and runs that must fail on that RTL, each with the text that its failure must hold after a colon
# (an underscore stands for a space).
CASES_RTL ?= .
CASES_STATES ?= both
CASES_EXPECT_FAIL ?=
CASES_TESTS ?= bypass
# A release's tree (build/release_N_M/src) runs in a folder named after the release, this checkout's in one of its own,
# each with the period in its name.
CASES_FOLDER = $(if $(filter .,$(CASES_RTL)),checkout,$(notdir $(patsubst %/src,%,$(CASES_RTL))))_$(CLOCK_PERIOD)ps
.PHONY: cases gap-cases test-gap-cases compare-rtl
cases:
	python3 scripts/run_cases.py --source $(CASES_RTL) --states $(CASES_STATES) --period-ps $(CLOCK_PERIOD) \
	    --work build/cases/$(CASES_FOLDER) $(if $(CASES_TESTS),--tests $(CASES_TESTS)) \
	    $(if $(CASES_EXPECT_FAIL),--expect-fail $(CASES_EXPECT_FAIL))

# Malformed streams with the local unit on, on the RTL of CASES_RTL. Each must have the outcome that
# scripts/gap_outcomes.txt gives it.
gap-cases:
	python3 scripts/gap_cases.py --source $(CASES_RTL) --period-ps $(CLOCK_PERIOD) --work build/gaps/$(CASES_FOLDER)

# A copy of the RTL whose header loses the row check's exemption on the edge that takes it has to miss the outcomes
# of both header streams.
GAPS_FAULT = build/gaps/fault
GAPS_FAULT_STREAMS = header_then_pixel header_then_pixel_grid_late
test-gap-cases:
	rm -rf $(GAPS_FAULT)
	mkdir -p $(GAPS_FAULT)
	cp -r rtl $(GAPS_FAULT)/
	sed 's/config_waiting    = pix_in_valid & pix_in_cfg & ~(accepted & ~pix_in_sof);/config_waiting    = pix_in_valid \& pix_in_cfg \& ~accepted;/' \
	    rtl/tmo_head.sv > $(GAPS_FAULT)/rtl/tmo_head.sv
	grep -q 'pix_in_cfg & ~accepted;' $(GAPS_FAULT)/rtl/tmo_head.sv || { echo "test-gap-cases: the fault was not planted"; false; }
	status=0; python3 scripts/gap_cases.py --source $(GAPS_FAULT) --period-ps $(CLOCK_PERIOD) --work $(GAPS_FAULT)/work \
	    $(GAPS_FAULT_STREAMS) > $(GAPS_FAULT)/gaps.log || status=$$?; \
	grep -E '^(MISS|CANNOT RUN|[0-9]+ streams)' $(GAPS_FAULT)/gaps.log || true; \
	test $$status -eq 1 || { echo "test-gap-cases: exit $$status on the planted fault, where a miss exits 1"; false; }
	for stream in $(GAPS_FAULT_STREAMS); do \
	    grep -q "^MISS $$stream: pixel expected next" $(GAPS_FAULT)/gaps.log \
	        || { echo "test-gap-cases: $$stream did not miss on the planted fault"; exit 1; }; \
	done

# ERRATA
# The packets cases alone and the bypass run whole, on the RTL of earlier releases from their sources. Releases 1.1
# to 1.3 fail the cases of E1 and E2, and every release fails E5's case and E6's frames, whose short last cells make
# an output pixel leave late after the one before it. The stalled LUT word, which the specification states, passes on
# all. Release 1.5's RTL is release 1.2's with eco/rtl_1_5.patch, and releases 1.4 and 1.6 are proved against the RTL
# of release 1.6's release commit.
E1_E2_CASES  = stray_after_frame stray_after_reset curve_word_at_reset sof_pixel_at_reset
E5_E6_FAULTS = lut_word_leaving_s11 bypass:after_the_pixel_before_it
.PHONY: errata-1.1 errata-1.2 errata-1.3 errata-1.5 errata-1.6
errata-1.1: $(R11_SRC)/Makefile
errata-1.2: $(R12_SRC)/Makefile
errata-1.3: $(R13_SRC)/Makefile
errata-1.1 errata-1.2 errata-1.3: errata-%:
	$(MAKE) --no-print-directory cases CASES_RTL=$(R$(subst .,,$*)_SRC) CASES_EXPECT_FAIL='$(E1_E2_CASES) $(E5_E6_FAULTS)'

errata-1.5: $(R15_SRC)/Makefile
errata-1.6: $(R16_SRC)/Makefile
errata-1.5 errata-1.6: errata-%:
	$(MAKE) --no-print-directory cases CASES_RTL=$(R$(subst .,,$*)_SRC) CASES_EXPECT_FAIL='$(E5_E6_FAULTS)'

# LOCKSTEP COMPARISON
# Every bench run drives the RTL of COMPARE_CANDIDATE, with that of COMPARE_REFERENCE beside it on the same inputs,
# and stops at the first cycle where an output differs.
COMPARE_REFERENCE ?= .
COMPARE_CANDIDATE ?= .
compare-rtl:
	python3 scripts/compare_rtl.py --reference $(COMPARE_REFERENCE) --candidate $(COMPARE_CANDIDATE) --work build/compare/run

# LINT
# Verilator reads the RTL with the kit's SRAM model and the clock gate's model. Every waiver stands in rtl/lint.vlt
# with its reason. Verilator does not warn of a variable index that can pass the end of an array, such as a two-bit
# index into three entries. The equivalence step's check of the reference's unknowns finds those.
LINT = build/lint
LINT_COMMAND = verilator --lint-only -Wall --top-module $(DESIGN) -GKNOTS=$(KNOTS)
LINT_MODELS = $(PLATFORM_DIR)/verilog/$(SRAM_MASTER).v tb/cells/ICGx2_ASAP7_75t_L.sv

lint:
	$(LINT_COMMAND) rtl/lint.vlt -f $(RTL_FILELIST) $(LINT_MODELS)

# A copy of the RTL with a constant index past the end of occupied_q has to fail lint with SELRANGE.
test-lint:
	rm -rf $(LINT)/fault
	mkdir -p $(LINT)/fault
	cp rtl/*.sv rtl/lint.vlt $(LINT)/fault/
	sed 's/if (~occupied_q\[0\]) begin/if (~occupied_q[3]) begin/' rtl/tmo_grid_link.sv > $(LINT)/fault/tmo_grid_link.sv
	grep -q 'occupied_q\[3\]' $(LINT)/fault/tmo_grid_link.sv || { echo "test-lint: the fault was not planted"; false; }
	sed 's@^rtl/@$(LINT)/fault/@' $(RTL_FILELIST) > $(LINT)/fault/files.f
	if $(LINT_COMMAND) $(LINT)/fault/lint.vlt -f $(LINT)/fault/files.f $(LINT_MODELS) > $(LINT)/fault/lint.log 2>&1; then \
	    echo "test-lint: lint passed the planted fault"; false; fi
	grep -E '^%Warning-SELRANGE: .*/tmo_grid_link.sv:' $(LINT)/fault/lint.log

# CI
# Each step runs even when an earlier one failed, and the last line counts them.
# The bench of release 1.1 from its own sources, the errata of releases 1.1 to 1.6, this checkout's bench, then
# releases 1.8 and 1.7 (the grade-lp- steps, with their constraints held current) through placement, equivalence and
# the early sign-off, and the port comparison's fault test.
CI_STEPS = lock bench-1.1 model-test lint test-lint bench bench-4state admission-bench test-admission-bench errata-1.1 errata-1.2 errata-1.3 errata-1.5 \
           errata-1.6 place equivalence early check-floorplan scan-shift \
           check-grade-lp-constraints grade-lp-bench grade-lp-admission-bench grade-lp-place grade-lp-equivalence grade-lp-early \
           grade-lp-check-floorplan grade-lp-test-check-floorplan grade-lp-scan-shift grade-lp-test-scan-shift \
           test-compare-ports

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "=== $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(SIGNOFF)

FORCE:

# SCAN SHIFT
# The chains are traced in a netlist and a random pattern is shifted through all of them at once. SCAN_NETLIST
# names a later stage's netlist; the stitcher's lengths still come from placement.
SCAN ?= build/scan
SCAN_NETLIST ?= $(PLACE)/$(DESIGN).v
SCAN_STITCH_REPORT ?= $(PLACE)/place.log
SCAN_ARGS = --top $(DESIGN) --chains $(SCAN_CHAINS) --liberty $(SLOW_LIBS) \
            --sram-model $(PLATFORM_DIR)/verilog/$(SRAM_MASTER).v --simulator tools/scan_sim.sh --spares '$(SPARE_NAMES)'

.PHONY: scan-shift test-scan-shift
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_ARGS) --netlist $(SCAN_NETLIST) \
	    --stitch-report $(SCAN_STITCH_REPORT) --work $(SCAN)/run

test-scan-shift:
	python3 scripts/test_scan_shift.py --netlist $(SCAN_NETLIST) --stitch-report $(SCAN_STITCH_REPORT) \
	    --work $(SCAN)/faults -- $(SCAN_ARGS)
