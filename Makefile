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

# ROUTING STAGES
# Clock trees, global and detailed routing and the finished database, each
# in the style of the placement stages. The routed GDS is merged by KLayout.
PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_FILES = flow/route_setup.tcl $(FLOW_FILES)

$(RESULTS_DIR)/7_cts.odb: flow/cts.tcl $(RESULTS_DIR)/6_detail_place.odb $(SDC_FILES) $(ROUTE_FILES)
	$(call stage,7_cts,cts)

$(RESULTS_DIR)/8_global_route.odb: flow/global_route.tcl $(RESULTS_DIR)/7_cts.odb $(SDC_FILES) $(ROUTE_FILES)
	$(call stage,8_global_route,global_route)

$(RESULTS_DIR)/9_detail_route.odb: flow/detail_route.tcl $(RESULTS_DIR)/8_global_route.odb $(SDC_FILES) $(ROUTE_FILES)
	$(call stage,9_detail_route,detail_route)

$(RESULTS_DIR)/final.odb: flow/finish.tcl $(RESULTS_DIR)/9_detail_route.odb $(SDC_FILES) $(ROUTE_FILES)
	$(call stage,final,finish)

$(RESULTS_DIR)/final.gds: flow/gds_merge.py $(RESULTS_DIR)/final.def
	/usr/bin/time -f "gds_merge %e s %M kB" -o $(LOG_DIR)/gds_merge.time \
	$(PYTHON) flow/gds_merge.py $(RESULTS_DIR)/final.def $@ 2>&1 | tee $(LOG_DIR)/gds_merge.log

$(RESULTS_DIR)/8_global_route.segments: $(RESULTS_DIR)/8_global_route.odb ;
$(RESULTS_DIR)/9_detail_route.spef: $(RESULTS_DIR)/9_detail_route.odb ;
$(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb ;

.PHONY: cts global_route detail_route finish gds route
cts: $(RESULTS_DIR)/7_cts.odb
global_route: $(RESULTS_DIR)/8_global_route.odb
detail_route: $(RESULTS_DIR)/9_detail_route.odb
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
route: gds route_timing route_pictures

# ROUTED TIMING
# Setup at the slow corner and hold at the fast one with propagated clocks,
# each corner alone, with the clock arrivals at registers, port registers
# and macros.
ROUTE_TIMING = $(foreach stage,7_cts 8_global_route 9_detail_route final,\
  $(REPORTS_DIR)/$(stage)_func_slow.rpt $(REPORTS_DIR)/$(stage)_func_fast.rpt)
timing_report = CORNERS=$* REPORT_STAGE=$(1) $(PNR) -exit flow/report_timing.tcl 2>&1 | tee $@.log; \
	grep -v '^read \|^generated-by\|^\[INFO' $@.log > $@
TIMING_FILES = flow/report_timing.tcl scripts/clock_report.tcl $(FUNC_SDC)

.PHONY: route_timing
route_timing: $(ROUTE_TIMING)
$(REPORTS_DIR)/7_cts_func_%.rpt: $(RESULTS_DIR)/7_cts.odb $(TIMING_FILES)
	$(call timing_report,7_cts)
$(REPORTS_DIR)/8_global_route_func_%.rpt: $(RESULTS_DIR)/8_global_route.odb $(TIMING_FILES)
	$(call timing_report,8_global_route)
$(REPORTS_DIR)/9_detail_route_func_%.rpt: $(RESULTS_DIR)/9_detail_route.spef $(TIMING_FILES)
	$(call timing_report,9_detail_route)
$(REPORTS_DIR)/final_func_%.rpt: $(RESULTS_DIR)/final.spef $(TIMING_FILES)
	$(call timing_report,final)

# ROUTED PICTURES
# The layout of the finished database, and a map of the global route's use
# of the free tracks with its figures by layer.
.PHONY: route_pictures
route_pictures: $(RESULTS_DIR)/final.png $(RESULTS_DIR)/8_global_route_congestion.png
$(RESULTS_DIR)/8_global_route_congestion.png: flow/congestion_map.py $(RESULTS_DIR)/8_global_route.segments
	$(PYTHON) flow/congestion_map.py $(RESULTS_DIR)/8_global_route.segments $(RESULTS_DIR)/8_global_route.def $@ \
	  2>&1 | tee $(REPORTS_DIR)/8_global_route_track_use.rpt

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

# HAND-OFF VIEWS
# Abstract, timing models at both corners, netlist, parasitics, GDS and the
# constraints of every mode, under build/pnr/views.
.PHONY: views
views: $(RESULTS_DIR)/views/uoq_slow.lib $(RESULTS_DIR)/views/uoq_fast.lib
$(RESULTS_DIR)/views/uoq_%.lib: flow/views.tcl $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.gds $(FUNC_SDC)
	@mkdir -p $(LOG_DIR)
	CORNERS=$* $(PNR) -exit flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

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
	signoff run signoff/uoq.toml --only lock,design,bench,mutants,coverage -j 12 --out build/signoff/ci
	$(MAKE) synth
	$(MAKE) scan_stitch check_floorplan
	$(MAKE) equiv-layout
	signoff run signoff/uoq.toml --early $(RESULTS_DIR)/5_scan_stitch.def -j 12

.PHONY: times clean_pnr
times:
	@cat $(LOG_DIR)/*.time

clean_pnr:
	rm -rf $(RESULTS_DIR)

# PROJECT CHECKS
# The checks that sign-off does not make. They run on CHECK_NETLIST, the
# routed netlist unless another is named, with its chain file, and the shift
# power on the DEF and SPEF beside it.
include tools/checks.mk
OWN_DIR = build/own
CHECK_NETLIST ?= $(RESULTS_DIR)/final.v
CHECK_CHAINS ?= $(RESULTS_DIR)/chains.txt
SIGNOFF_REPORT ?= build/signoff/uoq/report.json
CELL_MODELS = $(OWN_DIR)/cell_models.v
OWN_CHECKS = check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir

.PHONY: own-checks own-cases $(OWN_CHECKS)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# The shift bench also leaves the activity of its last cycles for the power.
check-scan-shift: $(CELL_MODELS)
	python3 scripts/check_scan_shift.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --log $(OWN_DIR)/scan_shift.log --vcd $(OWN_DIR)/shift.vcd

check-reset-x: $(CELL_MODELS)
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --log $(OWN_DIR)/reset_x_rtl.log $(RTL_FILES)
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --log $(OWN_DIR)/reset_x_netlist.log $(CHECK_NETLIST)

check-mbist-gates: $(CELL_MODELS)
	python3 scripts/check_mbist.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --log-prefix $(OWN_DIR)/mbist $(CHECK_NETLIST)

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-shift-ir: check-scan-shift
	SHIFT_DEF=$(CHECK_NETLIST:.v=.def) SHIFT_SPEF=$(CHECK_NETLIST:.v=.spef) SHIFT_VCD=$(OWN_DIR)/shift.vcd \
	  SHIFT_POWER=$(OWN_DIR)/shift_power.txt $(CHECK_POWER) scripts/shift_power.tcl > $(OWN_DIR)/shift_power.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/shift_power.log; exit 1; }
	@tail -1 $(OWN_DIR)/shift_power.log
	python3 scripts/check_shift_ir.py --report $(SIGNOFF_REPORT) --shift-power $(OWN_DIR)/shift_power.txt \
	  --def $(CHECK_NETLIST:.v=.def)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(OWN_CHECKS)"

# Each check is seen to fail on its bad input in tests/cases, with the
# failure that the input was made for. The IR arithmetic is also held to a
# worked case that passes at exactly 2.400%.
expect_failure = @echo "--- $(2)"; \
	if $(1) > $(OWN_DIR)/case.log 2>&1; then status=0; else status=$$?; fi; \
	cat $(OWN_DIR)/case.log; \
	if [ $$status -eq 0 ] || ! grep -q -e '$(3)' $(OWN_DIR)/case.log; then \
	  echo "FAIL own-cases: $(2) did not fail with '$(3)'"; exit 1; \
	fi

own-cases: $(CELL_MODELS)
	$(call expect_failure,python3 scripts/check_scan_shift.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --netlist tests/cases/scan_shift_netlist.v --chains tests/cases/scan_shift_chains.txt \
	  --log $(OWN_DIR)/case_scan_shift.log,scan shift with a wrong length and an extra inversion,SCAN chain 12 FAIL)
	$(call expect_failure,python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --log $(OWN_DIR)/case_reset_x.log tests/cases/reset_x_uoq.v,reset with a ready flop that no reset clears,RESET X dec_ready FAIL)
	$(call expect_failure,python3 scripts/check_mbist.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --macro tests/cases/mbist_faulty_model.v --log-prefix $(OWN_DIR)/case_mbist $(RTL_FILES),memory BIST with an unplanted fault,MBIST bank 0 first failing row FAIL read 0x9)
	$(call expect_failure,python3 scripts/check_slvt.py tests/cases/slvt_netlist.v,SLVT share of 30%,FAIL check_slvt: SLVT share 30.00%)
	$(call expect_failure,python3 scripts/check_shift_ir.py --report tests/cases/shift_ir_report.json \
	  --shift-power tests/cases/shift_power_high.txt,IR drop of 3.15% at the shift power,FAIL check_shift_ir: 3.150%)
	$(call expect_failure,python3 scripts/check_shift_ir.py --report $(OWN_DIR)/no_such_report.json \
	  --shift-power tests/cases/shift_power_low.txt,IR drop without a sign-off report,no sign-off figures)
	@echo "--- IR drop of 2.4% at the shift power"
	python3 scripts/check_shift_ir.py --report tests/cases/shift_ir_report.json \
	  --shift-power tests/cases/shift_power_low.txt | tee $(OWN_DIR)/case_shift_ir.log
	grep -q '^PASS check_shift_ir: 2.400% ' $(OWN_DIR)/case_shift_ir.log
	@echo "PASS own-cases: every check failed on its bad input"
