SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

export RESULTS_DIR = build/pnr
export REPORTS_DIR = build/pnr/reports
export LOG_DIR     = build/pnr/logs
LAYOUT_NETLIST ?= $(RESULTS_DIR)/5_scan_stitch.v

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include flow/config.mk

export NUM_CORES ?= 6
export NETLIST   ?= $(SYNTH_NETLIST)
export FLOW_SDC  ?= constraints/uoq_flow.sdc
export FUNC_SDC  ?= constraints/uoq_func.sdc
export RTL_FILES

SDC_FILES = $(FLOW_SDC) $(FUNC_SDC) $(wildcard constraints/*.tcl)
FLOW_FILES = flow/setup.tcl flow/config.mk

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own
# database, DEF and netlist. Run time and peak memory go to the log folder.
stage = @mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR); \
	/usr/bin/time -f "$(1) %e s %M kB" -o $(LOG_DIR)/$(1).time \
	$(PNR) -exit flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log

# The names of the netlist and the constraints are kept in a file, so that
# another netlist or SDC named on the command line redoes the layout.
.PHONY: FORCE
$(RESULTS_DIR)/inputs: FORCE
	@mkdir -p $(@D)
	@echo $(NETLIST) $(FLOW_SDC) $(FUNC_SDC) | cmp -s - $@ || echo $(NETLIST) $(FLOW_SDC) $(FUNC_SDC) > $@

$(RESULTS_DIR)/1_floorplan.odb: flow/floorplan.tcl $(NETLIST) $(SDC_FILES) $(FLOW_FILES) $(RESULTS_DIR)/inputs
	$(call stage,1_floorplan,floorplan)

$(RESULTS_DIR)/2_power_grid.odb: flow/power_grid.tcl $(RESULTS_DIR)/1_floorplan.odb $(FLOW_FILES)
	$(call stage,2_power_grid,power_grid)

$(RESULTS_DIR)/3_scan_swap.odb: flow/scan_swap.tcl $(RESULTS_DIR)/2_power_grid.odb $(RTL_FILES) $(FLOW_FILES)
	$(call stage,3_scan_swap,scan_swap)

$(RESULTS_DIR)/4_global_place.odb: flow/global_place.tcl $(RESULTS_DIR)/3_scan_swap.odb $(SDC_FILES) $(FLOW_FILES)
	$(call stage,4_global_place,global_place)

$(RESULTS_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl $(RESULTS_DIR)/4_global_place.odb $(SDC_FILES) $(FLOW_FILES)
	$(call stage,5_scan_stitch,scan_stitch)

$(RESULTS_DIR)/6_detail_place.odb: flow/detail_place.tcl $(RESULTS_DIR)/5_scan_stitch.odb $(SDC_FILES) $(FLOW_FILES)
	$(call stage,6_detail_place,detail_place)

$(RESULTS_DIR)/%.def $(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb ;
$(RESULTS_DIR)/power_sources.toml: $(RESULTS_DIR)/2_power_grid.odb ;
$(RESULTS_DIR)/chains.txt: $(RESULTS_DIR)/5_scan_stitch.odb ;

.PHONY: floorplan power_grid scan_swap global_place scan_stitch detail_place place
floorplan: $(RESULTS_DIR)/1_floorplan.odb
power_grid: $(RESULTS_DIR)/2_power_grid.odb
scan_swap: $(RESULTS_DIR)/3_scan_swap.odb
global_place: $(RESULTS_DIR)/4_global_place.odb
scan_stitch: $(RESULTS_DIR)/5_scan_stitch.odb
detail_place: $(RESULTS_DIR)/6_detail_place.odb
place: detail_place timing picture

# TIMING
# Placed timing in the functional mode, setup at the slow corner and hold at
# the fast one, each corner alone.
.PHONY: timing
timing: $(REPORTS_DIR)/6_detail_place_func_slow.rpt $(REPORTS_DIR)/6_detail_place_func_fast.rpt
$(REPORTS_DIR)/6_detail_place_func_%.rpt: flow/report_timing.tcl $(RESULTS_DIR)/6_detail_place.odb $(FUNC_SDC)
	CORNERS=$* REPORT_STAGE=6_detail_place $(PNR) -exit flow/report_timing.tcl 2>&1 | tee $@.log
	grep -v '^read \|^generated-by\|^\[INFO' $@.log > $@

# FLOORPLAN AND SCAN RULES
# The floorplan rules are checked before placement, and the placement and
# scan rules on the stitched and the legalized design.
.PHONY: check_floorplan check_placed
check_floorplan: check_2_power_grid check_5_scan_stitch
check_placed: check_6_detail_place
check_%: $(RESULTS_DIR)/%.odb scripts/check_floorplan.tcl signoff/uoq.limits.toml
	@mkdir -p $(LOG_DIR)
	CHECK_STAGE=$* $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_$*.log

# PICTURE
# The router cannot draw, so the open tool draws the DEF.
.PHONY: picture
picture: $(RESULTS_DIR)/6_detail_place.png
$(RESULTS_DIR)/%.png: flow/picture.tcl $(RESULTS_DIR)/%.def
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 \
	  | tee $(LOG_DIR)/picture_$*.log

# A small picture of a stage for a run record or the README, such as
# make small_picture PICTURE_STAGE=6_detail_place PICTURE_NAME=runs/trial_placement
.PHONY: small_picture
small_picture: $(RESULTS_DIR)/$(PICTURE_STAGE).def
	PICTURE_RESOLUTION=0.25 PICTURE_NAME=$(PICTURE_NAME) PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture_small.log

# CONTINUOUS INTEGRATION
# Sign-off's own groups, the layout through global placement and the chain
# stitch with its rules, equivalence of that netlist, and the early sign-off
# run on its DEF.
.PHONY: ci
ci:
	signoff run signoff/uoq.toml --only lock,design,bench,mutants -j 12 --out build/signoff/ci
	$(MAKE) synth
	$(MAKE) scan_stitch check_floorplan
	$(MAKE) equiv-layout
	signoff run signoff/uoq.toml --early $(RESULTS_DIR)/5_scan_stitch.def -j 12

.PHONY: times clean_pnr
times:
	@cat $(LOG_DIR)/*.time

clean_pnr:
	rm -rf $(RESULTS_DIR)
