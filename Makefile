# Komarom-LLC bank: synthesis to placement
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.sv))
# Placement and repair results change with the thread count: the judged chain (groute-18 to groute-20)
# ran at 6.
THREADS = 6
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

$(BUILD)/synth.odb: $(RTL) flow/config.mk flow/keep_registers.tcl
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call stamp)

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb flow/floorplan.tcl flow/setup.tcl flow/scan_swap.tcl $(SETTINGS)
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

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb flow/global_place.tcl flow/read_pin_keepout.tcl flow/scan_stitch.tcl flow/clock_domains.tcl flow/setup.tcl $(SETTINGS) $(SDC)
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

$(BUILD)/cts_shift.odb: private export CORNERS = SS FF
$(BUILD)/cts_shift.odb: $(BUILD)/place.odb flow/cts.tcl flow/cts_repair.tcl flow/repair_mode.tcl flow/scan_stitch.tcl \
	flow/clock_domains.tcl flow/setup.tcl $(ALL_SDC)
	$(call stage,cts)
	$(call stage,cts_repair)
	$(call mode_stage,cts,cts_bist,bist)
	$(call mode_stage,cts_bist,cts_shift,shift)
	$(call stamp)

$(BUILD)/global_route.odb: private export CORNERS = SS FF
$(BUILD)/global_route.odb: $(BUILD)/cts_shift.odb flow/global_route.tcl flow/groute_repair.tcl flow/routing_reserve.tcl \
	flow/setup.tcl flow/sdc/func.sdc flow/sdc/mission.sdc
	$(call stage,global_route)
	$(call stage,groute_repair)
	$(call stamp)

# Detailed routing is most of the run, and nothing else runs beside it, so it takes 14 threads. The
# setting is private, so that the stages before it keep their own thread count.
$(BUILD)/route.odb: private THREADS = 14
$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/detail_route.tcl flow/filler.tcl
	$(call stage,detail_route)
	$(call stamp)

# Timing repair on the extracted routed block by threshold swaps, which need no routing: setup first,
# then slew and hold (runs/eco-03.rst, runs/eco-04.rst)
$(BUILD)/eco.odb: private export CORNERS = SS FF
$(BUILD)/eco.odb: $(BUILD)/route.odb flow/eco.tcl flow/eco_swap_lib.tcl flow/eco_hold.tcl flow/eco_shift.tcl \
	flow/eco_apply.tcl flow/extract.tcl flow/routing_reserve.tcl flow/setup.tcl $(ALL_SDC)
	$(call stage,eco)
	$(call stage,eco_hold)
	$(call stage,eco_shift)
	$(call stage,eco_apply)
	$(call stamp)

$(BUILD)/final.odb: private export CORNERS = SS FF
$(BUILD)/final.odb: $(BUILD)/eco.odb flow/final.tcl flow/extract.tcl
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

# Paths through the BIST select register on the final database, in func and bist at SS and FF, one
# session each (a report, not a check)
.PHONY: select-paths
select-paths: $(BUILD)/final.odb $(BUILD)/final_SS.spef scripts/select_paths.tcl flow/setup.tcl flow/sdc/func.sdc \
	flow/sdc/bist.sdc flow/sdc/mission.sdc
	@mkdir -p $(BUILD)/select
	for mode in func bist; do for corner in SS FF; do \
		MODE=$$mode CORNER=$$corner openroad -exit -no_init -threads $(THREADS) scripts/select_paths.tcl \
			> $(BUILD)/select/$${mode}_$$corner.rpt 2>&1 || exit 1; \
	done; done

# Checks of every landing, as CI runs them
.PHONY: ci model picture
ci:
	scripts/ci.sh

# Protocol and pipeline models, outside CI
model:
	$(MAKE) --no-print-directory -C model

# Layout picture of a placed or routed database, committed as doc/layout.png. It reads the database as
# it stands and builds none. klayout draws on Qt's offscreen display, since its -zz mode has no fonts.
PICTURE_DB ?= $(BUILD)/final.odb
picture:
	boxes=$$(mktemp) && trap 'rm -f $$boxes' EXIT && \
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$$boxes openroad -exit -no_init scripts/layout_picture.tcl && \
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd boxes=$$boxes -rd picture=doc/layout.png \
		-r scripts/layout_picture.py

# Hand-off of the bank to the chip: views written from the final database, netlist, parasitics and
# GDS, with the power and IR reports of sign-off's own run on them, and a check of each view
HANDOFF = $(BUILD)/handoff
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SIGNOFF_RUN = $(BUILD)/signoff/komarom_bank
HANDOFF_MODES = func shift bist
HANDOFF_VIEWS = $(HANDOFF)/komarom_bank.gds $(HANDOFF)/komarom_bank.lef \
	$(HANDOFF)/komarom_bank_SS.lib $(HANDOFF)/komarom_bank_FF.lib \
	$(HANDOFF)/komarom_bank.v $(HANDOFF)/komarom_bank_lvs.v \
	$(HANDOFF)/komarom_bank_SS.spef $(HANDOFF)/komarom_bank_FF.spef \
	$(HANDOFF_MODES:%=$(HANDOFF)/sdc/komarom_bank_%.sdc) $(HANDOFF)/reports/power.rpt
export HANDOFF

# Runs one hand-off step with its log and run time
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(HANDOFF)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF)/logs/times.txt
endef

# check-handoff-liberty-SS and -FF stay off the phony list, which would keep their pattern rule from them.
.PHONY: handoff check-handoff check-handoff-lef check-handoff-liberty check-handoff-gds check-handoff-netlist \
	check-handoff-bad
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/komarom_bank.gds: $(BUILD)/final.gds flow/handoff/gds.py
	$(call handoff_step,gds,$(PYTHON_EXE) flow/handoff/gds.py)

$(HANDOFF)/komarom_bank.lef: $(BUILD)/final.odb flow/handoff/lef.tcl $(SETTINGS) signoff/komarom_bank.bumps.toml
	$(call handoff_step,lef,openroad -exit -no_init -threads $(THREADS) flow/handoff/lef.tcl)

# One session a corner: with both corners loaded, the fast model takes the slow clock-to-output.
$(HANDOFF)/komarom_bank_%.lib: $(BUILD)/final.odb $(BUILD)/final_SS.spef flow/handoff/liberty.tcl flow/setup.tcl \
	flow/sdc/func.sdc flow/sdc/mission.sdc
	$(call handoff_step,liberty_$*,CORNER=$* openroad -exit -no_init -threads $(THREADS) flow/handoff/liberty.tcl)

$(HANDOFF)/komarom_bank.v $(HANDOFF)/komarom_bank_lvs.v &: $(BUILD)/final.odb flow/handoff/netlist.tcl
	$(call handoff_step,netlist,openroad -exit -no_init -threads $(THREADS) flow/handoff/netlist.tcl)

$(HANDOFF)/komarom_bank_SS.spef $(HANDOFF)/komarom_bank_FF.spef &: $(BUILD)/final_SS.spef flow/handoff/spef.sh
	$(call handoff_step,spef,flow/handoff/spef.sh)

$(HANDOFF)/sdc/komarom_bank_%.sdc: $(BUILD)/final.odb $(BUILD)/final_SS.spef flow/handoff/mode.tcl flow/setup.tcl \
	flow/sdc/%.sdc flow/sdc/mission.sdc
	$(call handoff_step,mode_$*,MODE=$* openroad -exit -no_init -threads $(THREADS) flow/handoff/mode.tcl)

# Power and IR drop are sign-off's own figures, so make signoff must have run on this database.
$(HANDOFF)/reports/power.rpt: $(BUILD)/final.odb $(BUILD)/final.gds $(SIGNOFF_RUN)/report.json flow/handoff/signoff_reports.py
	$(call handoff_step,signoff_reports,python3 flow/handoff/signoff_reports.py)

# Checks of the views, each with a log in $(HANDOFF)/checks (make -k runs them all)
check-handoff: check-handoff-lef check-handoff-liberty check-handoff-gds check-handoff-netlist

CHECK_LEF = TECH_LEF=$(TECH_LEF) openroad -exit -no_init flow/handoff/check_lef.tcl
CHECK_GDS = GDS=$(HANDOFF)/komarom_bank.gds NETLIST=$(HANDOFF)/komarom_bank_lvs.v LEF=$(HANDOFF)/komarom_bank.lef \
	$(PYTHON_EXE) flow/handoff/check_gds.py
CHECK_NETLIST = python3 flow/handoff/check_netlist.py
CHECK_LIBERTY = sta -no_init -no_splash -exit flow/handoff/check_liberty.tcl

check-handoff-lef: $(HANDOFF)/komarom_bank.lef $(TECH_LEF) $(SETTINGS)
	@mkdir -p $(HANDOFF)/checks
	LEF=$< $(CHECK_LEF) 2>&1 | tee $(HANDOFF)/checks/lef.log

# The block's own port timing at one corner, the reference of the Liberty check
CHECK_LIBERTY_BLOCK = openroad -exit -no_init -threads $(THREADS) flow/handoff/check_liberty_block.tcl
$(HANDOFF)/checks/liberty_%/nominal.tsv: $(BUILD)/final.odb $(BUILD)/final_SS.spef flow/handoff/check_liberty_block.tcl \
	flow/handoff/port_slack.tcl flow/setup.tcl flow/sdc/func.sdc flow/sdc/mission.sdc
	$(call handoff_step,check_liberty_block_$*,CORNER=$* WORK=$(dir $@) $(CHECK_LIBERTY_BLOCK))

check-handoff-liberty: check-handoff-liberty-SS check-handoff-liberty-FF

check-handoff-liberty-%: $(HANDOFF)/komarom_bank_%.lib $(HANDOFF)/checks/liberty_%/nominal.tsv flow/handoff/port_slack.tcl
	CORNER=$* BLOCK_TIMING=$(HANDOFF)/checks/liberty_$* WORK=$(HANDOFF)/checks/liberty_$* LIBERTY=$< \
		$(CHECK_LIBERTY) 2>&1 | tee $(HANDOFF)/checks/liberty_$*.log

check-handoff-gds: $(HANDOFF)/komarom_bank.gds $(HANDOFF)/komarom_bank_lvs.v $(HANDOFF)/komarom_bank.lef
	@mkdir -p $(HANDOFF)/checks
	$(CHECK_GDS) 2>&1 | tee $(HANDOFF)/checks/gds.log

# The simulation netlist must be the one that sign-off's gate-level runs read.
check-handoff-netlist: $(HANDOFF)/komarom_bank.v $(SIGNOFF_RUN)/layout/final.v
	@mkdir -p $(HANDOFF)/checks
	$(CHECK_NETLIST) $^ 2>&1 | tee $(HANDOFF)/checks/netlist.log

# Each check must fail on its bad input: link pins a track apart, clock-to-output arcs 25 ps late,
# a cell missing from the GDS and a wire outside it, and a scan enable moved to a net of its own.
# Missing inputs stop make first, so that no case fails for that reason alone.
HANDOFF_CASES = tests/cases/handoff_lef_link_offset.lef tests/cases/handoff_liberty_late_arcs.awk \
	tests/cases/handoff_gds_missing_cell.py tests/cases/handoff_gds_outside.py \
	tests/cases/handoff_netlist_scan_enable_cut.sed
check-handoff-bad: $(HANDOFF_CASES) $(TECH_LEF) $(HANDOFF)/komarom_bank_SS.lib $(HANDOFF)/checks/liberty_SS/nominal.tsv \
	$(HANDOFF)/komarom_bank.gds $(HANDOFF)/komarom_bank_lvs.v $(HANDOFF)/komarom_bank.lef $(HANDOFF)/komarom_bank.v \
	$(SIGNOFF_RUN)/layout/final.v
	! LEF=tests/cases/handoff_lef_link_offset.lef $(CHECK_LEF)
	awk -f tests/cases/handoff_liberty_late_arcs.awk $(HANDOFF)/komarom_bank_SS.lib > $(HANDOFF)/checks/late_arcs_SS.lib
	! CORNER=SS BLOCK_TIMING=$(HANDOFF)/checks/liberty_SS WORK=$(HANDOFF)/checks/late_arcs_SS \
		LIBERTY=$(HANDOFF)/checks/late_arcs_SS.lib $(CHECK_LIBERTY)
	! CASE=tests/cases/handoff_gds_missing_cell.py $(CHECK_GDS)
	! CASE=tests/cases/handoff_gds_outside.py $(CHECK_GDS)
	sed -f tests/cases/handoff_netlist_scan_enable_cut.sed $(HANDOFF)/komarom_bank.v > $(HANDOFF)/checks/scan_enable_cut.v
	! $(CHECK_NETLIST) $(HANDOFF)/checks/scan_enable_cut.v $(SIGNOFF_RUN)/layout/final.v
