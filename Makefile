# Komarom-LLC bank: synthesis to placement
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.sv))
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include flow/config.mk

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE BUILD THREADS FLOW_HOME

# Yosys's ABC hangs where TERM is unset and TMPDIR is long.
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs \
	VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/komarom_bank/base
SDC = flow/sdc/func.sdc flow/sdc/mission.sdc
SETTINGS = flow/settings.tcl

# A stage whose inputs are unchanged in content keeps its database, whatever the files' dates.
RESTAMP := $(shell scripts/restamp.sh $(BUILD))

# Records the contents that a database was built from, for scripts/restamp.sh.
define stamp
	@mkdir -p $(BUILD)/stamps && sha256sum $^ > $(BUILD)/stamps/$(notdir $@).sha256
endef

# Runs one stage script with its log and run time.
define stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	openroad -exit -no_init -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

.PHONY: synth floorplan macros pins pdn global-place place cts global-route detail-route eco final gds ci-flow check-floorplan check-floorplan-bad clean
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts_shift.odb
global-route: $(BUILD)/global_route.odb
detail-route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/synth.odb: $(RTL) flow/config.mk
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call stamp)

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS)
	$(call stage,floorplan)
	$(call stamp)

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb flow/macros.tcl $(SETTINGS)
	$(call stage,macros)
	$(call stamp)

$(BUILD)/pins.odb: $(BUILD)/macros.odb flow/pins.tcl $(SETTINGS)
	$(call stage,pins)
	$(call stamp)

$(BUILD)/pdn.odb: $(BUILD)/pins.odb flow/pdn.tcl $(SETTINGS)
	$(call stage,pdn)
	$(call stamp)

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/clock_domains.tcl flow/setup.tcl $(SETTINGS) $(SDC)
	$(call stage,global_place)
	$(call stamp)

$(BUILD)/place.odb: $(BUILD)/global_place.odb flow/place.tcl flow/setup.tcl $(SDC)
	$(call stage,place)
	$(call stamp)

ALL_SDC = $(SDC) flow/sdc/bist.sdc flow/sdc/shift.sdc

# Hold repair in the bist and shift modes after the func repair of the clock tree stage
define mode_stage
	@start=$$(date +%s); \
	STAGE_IN=$(1) STAGE_OUT=$(2) MODE=$(3) \
	openroad -exit -no_init -threads $(THREADS) flow/repair_mode.tcl 2>&1 | tee $(BUILD)/logs/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

$(BUILD)/cts_shift.odb: export CORNERS = SS FF
$(BUILD)/cts_shift.odb: $(BUILD)/place.odb flow/cts.tcl flow/repair_mode.tcl flow/setup.tcl $(ALL_SDC)
	$(call stage,cts)
	$(call mode_stage,cts,cts_bist,bist)
	$(call mode_stage,cts_bist,cts_shift,shift)
	$(call stamp)

$(BUILD)/global_route.odb: export CORNERS = SS FF
$(BUILD)/global_route.odb: $(BUILD)/cts_shift.odb flow/global_route.tcl flow/routing_reserve.tcl flow/setup.tcl \
	flow/sdc/func.sdc flow/sdc/mission.sdc
	$(call stage,global_route)
	$(call stamp)

# Detailed routing is most of the run, and nothing else runs beside it, so it takes 14 threads.
$(BUILD)/route.odb $(BUILD)/eco.odb: THREADS = 14
$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/detail_route.tcl flow/filler.tcl
	$(call stage,detail_route)
	$(call stamp)

# Timing repair on the extracted routed block, with the changed nets routed again. Its repair steps
# were tried on the global-route database only, so the final stage does not read it yet.
$(BUILD)/eco.odb: export CORNERS = SS FF
$(BUILD)/eco.odb: $(BUILD)/route.odb flow/eco.tcl flow/extract.tcl flow/filler.tcl flow/routing_reserve.tcl flow/setup.tcl flow/sdc/func.sdc flow/sdc/mission.sdc
	$(call stage,eco)
	$(call stamp)

$(BUILD)/final.odb: export CORNERS = SS FF
$(BUILD)/final.odb: $(BUILD)/route.odb flow/final.tcl flow/extract.tcl
	$(call stage,final)
	$(call stamp)

# GDS: the kit's cell layouts merged under the routed DEF. The fakeram macros have no layout, so they
# stay empty cells.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(BUILD)) \
		--map-files
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=komarom_bank -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		2>&1 | tee $(BUILD)/logs/gds.log
	$(call stamp)

# CI: the flow through global placement, whose stages stop on untimed endpoints, constraints that
# match nothing, illegal macros and unconnected supplies, then the floorplan targets.
ci-flow: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory check-floorplan

CHECK_FLOORPLAN = FLOORPLAN_DB=$(BUILD)/floorplan.odb PLACED_DB=$(BUILD)/global_place.odb \
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/global_place.odb
	SETTINGS=flow/settings.tcl $(CHECK_FLOORPLAN)

# Settings that route signals on M8 must fail the check.
check-floorplan-bad: $(BUILD)/global_place.odb
	! SETTINGS=tests/cases/settings_signal_on_m8.tcl $(CHECK_FLOORPLAN)

# Targets that sign-off leaves to us, on the final database: starting utilization, SLVT share and the
# clock tree at SS
.PHONY: check-targets check-utilization check-slvt check-clock-tree check-targets-bad
CHECK_UTILIZATION = FLOORPLAN_DB=$(BUILD)/floorplan.odb FINAL_DB=$(BUILD)/final.odb \
	openroad -exit -no_init -threads $(THREADS) scripts/check_utilization.tcl
CHECK_SLVT = FINAL_DB=$(BUILD)/final.odb \
	openroad -exit -no_init -threads $(THREADS) scripts/check_slvt.tcl
CHECK_CLOCK_TREE = CLOCK_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final_SS.spef \
	openroad -exit -no_init -threads $(THREADS) scripts/check_clock_tree.tcl

TARGET_INPUTS = $(BUILD)/floorplan.odb $(BUILD)/final.odb $(BUILD)/final_SS.spef
TARGET_CASES = tests/cases/settings_utilization_60.tcl tests/cases/slvt_quarter_swapped.tcl \
	tests/cases/clock_tree_tight_budgets.env

check-targets: check-utilization check-slvt check-clock-tree

check-utilization: $(TARGET_INPUTS)
	SETTINGS=flow/settings.tcl $(CHECK_UTILIZATION)

check-slvt: $(TARGET_INPUTS)
	$(CHECK_SLVT)

check-clock-tree: $(TARGET_INPUTS)
	$(CHECK_CLOCK_TREE)

# Settings at 60% utilization, a quarter of the LVT and RVT cells swapped to SLVT, and clock budgets
# below the tree's figures must each fail. Missing inputs stop make first, so that no case fails for
# that reason alone.
check-targets-bad: $(TARGET_INPUTS) $(TARGET_CASES)
	! SETTINGS=tests/cases/settings_utilization_60.tcl $(CHECK_UTILIZATION)
	! CASE_TCL=tests/cases/slvt_quarter_swapped.tcl $(CHECK_SLVT)
	! env $$(grep -v '^#' tests/cases/clock_tree_tight_budgets.env) $(CHECK_CLOCK_TREE)

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/logs $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/power_sources.toml $(BUILD)/views

# SRAM views of the power check, without power groups
MACRO_VIEWS = fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64
VIEWS = $(MACRO_VIEWS:%=$(BUILD)/views/%.lib)

.PHONY: views
views: $(VIEWS)

$(VIEWS) &: scripts/macro_views.py $(MACRO_VIEWS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
	python3 scripts/macro_views.py $(BUILD)/views

# Scan shift through every chain of the final netlist, and its proof case with one link tied low
.PHONY: check-scan check-scan-bad
check-scan:
	scripts/check_scan.sh $(BUILD)/final.v

check-scan-bad:
	test -s $(BUILD)/final.v
	! scripts/check_scan.sh --inject tests/cases/scan_chain_tied_link.sed $(BUILD)/final.v

# Sign-off from a clean checkout: the flow to GDS, the views, then the signoff command and the
# project's own checks
.PHONY: signoff
signoff: $(BUILD)/final.gds views
	scripts/signoff.sh

# Checks of every landing, as CI runs them
.PHONY: ci model picture
ci:
	scripts/ci.sh

# Protocol and pipeline models, outside CI
model:
	$(MAKE) --no-print-directory -C model

# Layout picture of the routed block, committed as doc/layout.png
picture: $(BUILD)/final.gds
	PICTURE_DB=$(BUILD)/final.odb PICTURE_BOXES=$(BUILD)/picture_boxes.txt \
	openroad -exit -no_init scripts/layout_picture.tcl
	klayout -zz -rd gds=$(BUILD)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		-rd boxes=$(BUILD)/picture_boxes.txt -rd picture=doc/layout.png -r scripts/layout_picture.py
