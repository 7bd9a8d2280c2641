SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# Every built file is kept, such as a DEF that only a stamp reads.
.SECONDARY:
.DEFAULT_GOAL := place

# SPEED GRADE
# GRADE=1000 builds the 1.0 GHz grade in build/g1000, with its own
# constraints and the settings of flow/grade_1000.mk. The 900 MHz grade is
# the default and builds in build.
GRADE ?= 900
GRADE_DIR_900  = build
GRADE_DIR_1000 = build/g1000
GRADE_DIR = $(GRADE_DIR_$(GRADE))
ifeq ($(GRADE_DIR),)
$(error GRADE is 900 or 1000)
endif

export RESULTS_DIR = $(GRADE_DIR)/pnr
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR     = $(RESULTS_DIR)/logs
LAYOUT_NETLIST ?= $(RESULTS_DIR)/5_scan_stitch.v
SYNTH_DIR = $(GRADE_DIR)/synth
EQUIV_DIR = $(shell mkdir -p $(GRADE_DIR) && readlink -f $(GRADE_DIR))/eq
ECO_DIR   = $(GRADE_DIR)/eco
OWN_DIR   = $(GRADE_DIR)/own

# CONTENT STAMPS
# A target is remade when the content of an input changes, not its date.
# Each input has a stamp with its hash, rewritten only when the hash changes,
# and targets depend on the stamps. Each grade keeps its own stamps, so that
# both can build side by side.
# The hash goes first to a file named by the shell's process number, so that
# two makes that check one stamp at once, as both grades do with the shared
# copies of the clock-gating ECO, never remove each other's file.
STAMP_DIR = $(GRADE_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
$(STAMP_DIR)/%.sha256: %
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The grade's settings are plain assignments, so that a make of one grade
# called from a make of the other takes nothing from its environment.
include flow/config.mk
MODE_SDC_STEM = constraints/uoq_
FLOW_SDC      = constraints/uoq_flow.sdc
FUNC_SDC      = constraints/uoq_func.sdc
ifeq ($(GRADE),1000)
include flow/grade_1000.mk
endif
export MODE_SDC_STEM FLOW_SDC FUNC_SDC

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

export NUM_CORES ?= 6
export NETLIST = $(SYNTH_NETLIST)
export RTL_FILES

SDC_FILES = $(FLOW_SDC) $(FUNC_SDC) $(sort $(wildcard constraints/*.tcl $(dir $(FUNC_SDC))*.tcl))
FLOW_FILES = flow/setup.tcl flow/config.mk $(filter flow/grade_%,$(MAKEFILE_LIST))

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

$(RESULTS_DIR)/1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(call stamp,$(NETLIST)) $(call stamp,$(SDC_FILES)) $(call stamp,$(FLOW_FILES)) $(call stamp,$(RESULTS_DIR)/inputs)
	$(call stage,1_floorplan,floorplan)

$(RESULTS_DIR)/2_power_grid.odb: $(call stamp,flow/power_grid.tcl) $(call stamp,$(RESULTS_DIR)/1_floorplan.odb) $(call stamp,$(FLOW_FILES))
	$(call stage,2_power_grid,power_grid)

$(RESULTS_DIR)/3_scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(call stamp,$(RESULTS_DIR)/2_power_grid.odb) $(call stamp,$(RTL_FILES)) $(call stamp,$(FLOW_FILES))
	$(call stage,3_scan_swap,scan_swap)

$(RESULTS_DIR)/4_global_place.odb: $(call stamp,flow/global_place.tcl) $(call stamp,$(RESULTS_DIR)/3_scan_swap.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(FLOW_FILES))
	$(call stage,4_global_place,global_place)

$(RESULTS_DIR)/5_scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl) $(call stamp,$(RESULTS_DIR)/4_global_place.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(FLOW_FILES))
	$(call stage,5_scan_stitch,scan_stitch)

$(RESULTS_DIR)/6_detail_place.odb: $(call stamp,flow/detail_place.tcl) $(call stamp,$(RESULTS_DIR)/5_scan_stitch.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(FLOW_FILES))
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
$(REPORTS_DIR)/6_detail_place_func_%.rpt: $(call stamp,flow/report_timing.tcl) $(call stamp,$(RESULTS_DIR)/6_detail_place.odb) $(call stamp,$(FUNC_SDC))
	CORNERS=$* REPORT_STAGE=6_detail_place $(PNR) -exit flow/report_timing.tcl 2>&1 | tee $@.log
	grep -v '^read \|^generated-by\|^\[INFO' $@.log > $@

# ROUTING STAGES
# Clock trees, global and detailed routing and the finished database, each
# in the style of the placement stages. The routed GDS is merged by KLayout.
PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_FILES = flow/route_setup.tcl $(FLOW_FILES)

$(RESULTS_DIR)/7_cts.odb: $(call stamp,flow/cts.tcl) $(call stamp,$(RESULTS_DIR)/6_detail_place.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(ROUTE_FILES))
	$(call stage,7_cts,cts)

$(RESULTS_DIR)/8_global_route.odb: $(call stamp,flow/global_route.tcl) $(call stamp,$(RESULTS_DIR)/7_cts.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(ROUTE_FILES))
	$(call stage,8_global_route,global_route)

$(RESULTS_DIR)/9_detail_route.odb: $(call stamp,flow/detail_route.tcl) $(call stamp,$(RESULTS_DIR)/8_global_route.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(ROUTE_FILES))
	$(call stage,9_detail_route,detail_route)

$(RESULTS_DIR)/10_eco.odb: $(call stamp,flow/eco.tcl) $(call stamp,$(RESULTS_DIR)/9_detail_route.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(ROUTE_FILES))
	$(call stage,10_eco,eco)

$(RESULTS_DIR)/final.odb: $(call stamp,flow/finish.tcl) $(call stamp,$(RESULTS_DIR)/10_eco.odb) $(call stamp,$(SDC_FILES)) $(call stamp,$(ROUTE_FILES))
	$(call stage,final,finish)

$(RESULTS_DIR)/final.gds: $(call stamp,flow/gds_merge.py) $(call stamp,$(RESULTS_DIR)/final.def)
	/usr/bin/time -f "gds_merge %e s %M kB" -o $(LOG_DIR)/gds_merge.time \
	$(PYTHON) flow/gds_merge.py $(RESULTS_DIR)/final.def $@ 2>&1 | tee $(LOG_DIR)/gds_merge.log

$(RESULTS_DIR)/8_global_route.segments: $(RESULTS_DIR)/8_global_route.odb ;
$(RESULTS_DIR)/9_detail_route.spef: $(RESULTS_DIR)/9_detail_route.odb ;
$(RESULTS_DIR)/10_eco.spef: $(RESULTS_DIR)/10_eco.odb ;
$(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb ;

.PHONY: cts global_route detail_route eco finish gds route
cts: $(RESULTS_DIR)/7_cts.odb
global_route: $(RESULTS_DIR)/8_global_route.odb
detail_route: $(RESULTS_DIR)/9_detail_route.odb
eco: $(RESULTS_DIR)/10_eco.odb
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
$(REPORTS_DIR)/7_cts_func_%.rpt: $(call stamp,$(RESULTS_DIR)/7_cts.odb) $(call stamp,$(TIMING_FILES))
	$(call timing_report,7_cts)
$(REPORTS_DIR)/8_global_route_func_%.rpt: $(call stamp,$(RESULTS_DIR)/8_global_route.odb) $(call stamp,$(TIMING_FILES))
	$(call timing_report,8_global_route)
$(REPORTS_DIR)/9_detail_route_func_%.rpt: $(call stamp,$(RESULTS_DIR)/9_detail_route.spef) $(call stamp,$(TIMING_FILES))
	$(call timing_report,9_detail_route)
$(REPORTS_DIR)/final_func_%.rpt: $(call stamp,$(RESULTS_DIR)/final.spef) $(call stamp,$(TIMING_FILES))
	$(call timing_report,final)

# ROUTED PICTURES
# The layout of the finished database, and a map of the global route's use
# of the free tracks with its figures by layer.
.PHONY: route_pictures
route_pictures: $(RESULTS_DIR)/final.png $(RESULTS_DIR)/8_global_route_congestion.png
$(RESULTS_DIR)/8_global_route_congestion.png: $(call stamp,flow/congestion_map.py) $(call stamp,$(RESULTS_DIR)/8_global_route.segments)
	$(PYTHON) flow/congestion_map.py $(RESULTS_DIR)/8_global_route.segments $(RESULTS_DIR)/8_global_route.def $@ \
	  2>&1 | tee $(REPORTS_DIR)/8_global_route_track_use.rpt

# The README picture needs only a DEF and the cell LEFs, so it can be drawn
# from any run's routed block. It is remade on every call.
LAYOUT_PICTURE_DEF ?= $(RESULTS_DIR)/final.def
LAYOUT_PICTURE ?= runs/layout.png
LAYOUT_PICTURE_MARK ?=
LAYOUT_PICTURE_MARK_LABEL ?=
.PHONY: readme_picture
readme_picture:
	LAYOUT_PICTURE_MARK='$(LAYOUT_PICTURE_MARK)' LAYOUT_PICTURE_MARK_LABEL='$(LAYOUT_PICTURE_MARK_LABEL)' \
	  $(PYTHON) flow/layout_picture.py $(LAYOUT_PICTURE_DEF) $(LAYOUT_PICTURE) $(SC_LEF) $(ADDITIONAL_LEFS)

# FLOORPLAN AND SCAN RULES
# The floorplan rules are checked before placement, and the placement and
# scan rules on the stitched and the legalized design.
.PHONY: check_floorplan check_placed
check_floorplan: check_2_power_grid check_5_scan_stitch
check_placed: check_6_detail_place
check_%: $(RESULTS_DIR)/%.odb scripts/check_floorplan.tcl signoff/uoq.limits.toml
	@mkdir -p $(LOG_DIR)
	CHECK_STAGE=$* $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_$*.log

# MACRO DERATES
# The 1.0 GHz grade derates the register file, which has only a typical
# view, by the kit's own spread between TT and SS or FF. The factors are
# derived from the kit's Liberty and written into the grade's constraints.
.PHONY: macro_derates
macro_derates:
	python3 scripts/macro_derates.py $(PLATFORM_DIR)/lib/NLDM constraints/uoq_1000/macro_derates.tcl

# The same derates on release 1.1 at its own period, in the timer that
# sign-off uses, one corner a session, without changing release 1.1.
STUDY_LAYOUT ?= build/eco/final
.PHONY: macro_derate_study
macro_derate_study:
	@mkdir -p $(LOG_DIR)
	for corner in SS FF; do \
	  STUDY_CORNER=$$corner STUDY_LAYOUT=$(STUDY_LAYOUT) STUDY_SDC=constraints/uoq_func.sdc \
	    openroad -no_init -exit scripts/macro_derate_study.tcl > $(LOG_DIR)/macro_derate_study_$$corner.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/macro_derate_study_$$corner.log; exit 1; }; \
	  grep '^STUDY' $(LOG_DIR)/macro_derate_study_$$corner.log; \
	done

# PICTURE
# The router cannot draw, so the open tool draws the DEF.
.PHONY: picture
picture: $(RESULTS_DIR)/6_detail_place.png
$(RESULTS_DIR)/%.png: flow/picture.tcl $(RESULTS_DIR)/%.def
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 \
	  | tee $(LOG_DIR)/picture_$*.log

# HAND-OFF VIEWS
# The routed block for the level above, under build/pnr/views: GDS,
# database, DEF and netlist, parasitics and a timing model at each sign-off
# corner, the abstract, the constraints of every mode as the timer writes
# them, and the scan chains with their STIL description. Each model is
# written with one corner loaded, from the written functional constraints
# less the input drivers. VIEW_FROM names the folder of the finished
# database, such as the ECO's (make views VIEW_FROM=build/eco).
VIEW_FROM ?= $(RESULTS_DIR)
VIEW_SDC_STEM ?= $(MODE_SDC_STEM)
VIEWS_DIR = $(VIEW_FROM)/views
VIEW_WORK = $(VIEW_FROM)/view_work
VIEW_MODES = func shift capture mbist tap
SDC_TCL = $(sort $(wildcard constraints/*.tcl $(dir $(MODE_SDC_STEM))*.tcl))
VIEW_SDC_TCL = $(sort $(wildcard constraints/*.tcl $(dir $(VIEW_SDC_STEM))*.tcl))
VIEW_CORNERS = SS TT FF
VIEW_THREADS = 3
export VIEWS_DIR
export SS_LIB_FILES = $(SLOW_LIB_FILES)
export TT_LIB_FILES = $(call corner_libs,TT)
export FF_LIB_FILES = $(FAST_LIB_FILES)

VIEW_COPIES = $(addprefix $(VIEWS_DIR)/uoq,.gds .odb .def .v)
VIEW_SPEF = $(VIEW_CORNERS:%=$(VIEWS_DIR)/uoq_%.spef)
VIEW_SDC = $(VIEW_MODES:%=$(VIEWS_DIR)/uoq_%.sdc)
VIEW_LIB = $(VIEW_CORNERS:%=$(VIEWS_DIR)/uoq_%.lib)
VIEW_SCAN = $(VIEWS_DIR)/uoq_scan_chains.txt $(VIEWS_DIR)/uoq_scan.stil
MODEL_SDC = $(VIEW_WORK)/uoq_func_model.sdc

view_session = @mkdir -p $(VIEW_WORK)/$(1) $(LOG_DIR) $(VIEWS_DIR); \
	NUM_CORES=$(VIEW_THREADS) ROUTE_THREADS=$(VIEW_THREADS) RESULTS_DIR=$(VIEW_FROM) REPORTS_DIR=$(VIEW_WORK)/$(1) \
	MODE_SDC_STEM=$(VIEW_SDC_STEM) $(3) \
	$(PNR) -exit flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/views_$(1).log

.PHONY: views check-views
views: $(VIEW_COPIES) $(VIEW_SPEF) $(VIEWS_DIR)/uoq.lef $(VIEW_SDC) $(VIEW_LIB) $(VIEW_SCAN)

$(VIEW_COPIES): $(VIEWS_DIR)/uoq.%: $(call stamp,$(VIEW_FROM)/final.%)
	@mkdir -p $(@D)
	cp $(VIEW_FROM)/final.$* $@

# The kit has one set of extraction rules, so every corner takes the same
# extraction, and each file says so.
$(VIEW_SPEF): $(call stamp,$(VIEW_FROM)/final.spef)
	@mkdir -p $(@D)
	sed '1a // One extraction of the routed database with the kit'"'"'s only rules, the same for SS, TT and FF.' $(VIEW_FROM)/final.spef > $@

$(VIEWS_DIR)/uoq.lef: $(call stamp,flow/views_abstract.tcl) $(call stamp,$(VIEW_FROM)/final.odb) $(call stamp,$(FLOW_FILES))
	$(call view_session,abstract,views_abstract)

$(VIEW_SDC): $(VIEWS_DIR)/uoq_%.sdc: $(call stamp,flow/views_sdc.tcl) $(call stamp,$(VIEW_SDC_STEM)%.sdc) $(call stamp,$(VIEW_SDC_TCL)) \
             $(call stamp,$(VIEW_FROM)/final.odb) $(call stamp,$(VIEW_SPEF)) $(call stamp,$(ROUTE_FILES))
	$(call view_session,sdc_$*,views_sdc,CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$*)

$(MODEL_SDC): $(call stamp,$(VIEWS_DIR)/uoq_func.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $(VIEWS_DIR)/uoq_func.sdc > $@

$(VIEW_LIB): $(VIEWS_DIR)/uoq_%.lib: $(call stamp,flow/views.tcl) $(call stamp,flow/views_supply_pins.py) $(call stamp,$(MODEL_SDC)) $(call stamp,$(VIEWS_DIR)/uoq_%.spef) \
             $(call stamp,$(VIEW_FROM)/final.odb) $(call stamp,$(FLOW_FILES))
	$(call view_session,model_$*,views,CORNERS=$* MODEL_SDC=$(MODEL_SDC) MODEL_LIB=$(VIEW_WORK)/uoq_$*.lib)
	python3 flow/views_supply_pins.py $(VIEW_WORK)/uoq_$*.lib $@

$(VIEW_SCAN): $(VIEWS_DIR)/uoq_scan%: $(call stamp,scripts/scan_description.py) $(call stamp,$(VIEW_FROM)/chains.txt)
	@mkdir -p $(@D)
	python3 scripts/scan_description.py $(VIEW_FROM)/chains.txt $@

# Each view against the layout: the abstract against the DEF, the models'
# port timing and the written constraints' worst slacks against the timer
# on the routed database, and the scan files against the netlist.
check-views: views
	NUM_CORES=$(VIEW_THREADS) ROUTE_THREADS=$(VIEW_THREADS) python3 scripts/check_views.py --views $(VIEWS_DIR) \
	  --layout $(VIEW_FROM)/final --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" \
	  --sdc-stem $(VIEW_SDC_STEM) --timer "$(PNR) -exit" --work $(VIEW_WORK)/check

# A small picture of a stage for a run record or the README, such as
# make small_picture PICTURE_STAGE=6_detail_place PICTURE_NAME=runs/trial_placement
.PHONY: small_picture
small_picture: $(RESULTS_DIR)/$(PICTURE_STAGE).def
	PICTURE_RESOLUTION=0.25 PICTURE_NAME=$(PICTURE_NAME) PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture_small.log

# CONTINUOUS INTEGRATION
# Sign-off's own groups on the released RTL and on the clock-gating ECO's
# patched RTL and model; beside them, for each grade, synthesis, the layout
# through global placement and the chain stitch with its rules, equivalence
# of that netlist, and the early sign-off run on its DEF. The three parts
# share no file and run side by side; each runs to its end even when another
# fails, and the target fails if any did.
.PHONY: ci ci_sources ci_layout_900 ci_layout_1000
ci:
	$(MAKE) -k -j 3 --no-print-directory ci_sources ci_layout_900 ci_layout_1000

ci_sources:
	signoff run signoff/uoq.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
	$(MAKE) cg_sources
	signoff run signoff/uoq_cg.toml --only design,bench -j 8 --out build/signoff/ci-cg

ci_layout_900:
	$(MAKE) synth
	$(MAKE) scan_stitch check_floorplan
	$(MAKE) equiv-layout
	signoff run signoff/uoq.toml --early $(RESULTS_DIR)/5_scan_stitch.def -j 2 --out build/signoff/ci-early

ci_layout_1000:
	$(MAKE) GRADE=1000 synth
	$(MAKE) GRADE=1000 scan_stitch check_floorplan
	$(MAKE) GRADE=1000 equiv-layout
	signoff run signoff/uoq_1000.toml --early $(GRADE_DIR_1000)/pnr/5_scan_stitch.def -j 2 --out build/signoff/ci-1000-early

# SIGN-OFF
# Every result from the sources for both grades. Each grade's release is
# built first: synthesis, each layout stage to GDS and the hold ECO on that
# database (release 1.1 at 900 MHz, release 1.2's grade at 1.0 GHz). Release
# 1.3 adds the register-file clock gates to it as an ECO, with the patched
# RTL's synthesis, and release 1.4 adds the spare-cell clusters to release
# 1.3's database, each with its GDS and hand-off views. Each grade's release
# 1.4 is judged by a sign-off run, the project's own checks, the equivalence
# of its netlist with the patched RTL, the check of its views and of the
# spares' reach, and the average power over the whole workload of release
# 1.3 and of release 1.4, held to its bound. The grades build and are judged
# side by side, each sign-off run with SIGNOFF_JOBS jobs, from one copy of the
# patched sources made first. Every part runs even when another fails, and
# the target fails if any did. A run with --record writes runs/signoff.csv; a
# release run (--release) compares with it and cannot write it. make
# signoff_1_3 judges release 1.3 as it was released, make signoff_1_2
# release 1.2, and make signoff_1_0 release 1.0.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG_900  = signoff/uoq_sp.toml
SIGNOFF_CONFIG_1000 = signoff/uoq_sp_1000.toml
SIGNOFF_OUT_900  = build/signoff/uoq-sp
SIGNOFF_OUT_1000 = build/signoff/uoq-sp-1000
CG_CONFIG_900  = signoff/uoq_cg.toml
CG_CONFIG_1000 = signoff/uoq_cg_1000.toml
CG_OUT_900  = build/signoff/uoq-cg
CG_OUT_1000 = build/signoff/uoq-cg-1000
RELEASED_CONFIG_900  = signoff/uoq_eco.toml
RELEASED_CONFIG_1000 = signoff/uoq_1000.toml
RELEASED_OUT_900  = build/signoff/uoq-eco
RELEASED_OUT_1000 = build/signoff/uoq-1000

# AVERAGE POWER
# The average over the whole workload run is measured by sign-off's power
# check alone, in a configuration of its own (see its file), on two
# databases of a grade, and the later one is held to a share of the earlier
# and to a bound. Release 1.3 must save at least a fifth of release 1.2's
# figure (72.16 mW at 900 MHz and 79.56 mW at 1.0 GHz), and the spare stage
# may spend at most 1% more than the clock-gated stage that it is built on.
# The spare stage's bounds are 1.01 times the clock-gated stage of release
# 1.5's layout (52.35 mW at 900 MHz, 56.20 mW at 1.0 GHz); release 1.4's were
# 1.01 times release 1.3's (52.31 and 57.41 mW). The two
# measurements of a grade follow one another, since each holds the whole
# workload's activity in memory beside the grade's sign-off run. make
# average-released-1.0 measures release 1.0 alone, for the record of the
# power window.
AVERAGE_RATIO_cg = 0.80
AVERAGE_RATIO_sp = 1.01
AVERAGE_BOUND_cg-900  = 57.7
AVERAGE_BOUND_cg-1000 = 63.6
AVERAGE_BOUND_sp-900  = 52.87
AVERAGE_BOUND_sp-1000 = 56.76
AVERAGE_BEFORE_cg = released
AVERAGE_BEFORE_sp = cg
AVERAGE_VARS_released-1.0  = design=design.json layout=build/pnr/final netlist=build/synth/uoq.v \
  sdc=constraints/uoq_func.sdc model=model/fakeregfile_64x64.v
AVERAGE_VARS_released-900  = design=design.json layout=build/eco/final netlist=build/synth/uoq.v \
  sdc=constraints/uoq_func.sdc model=model/fakeregfile_64x64.v
AVERAGE_VARS_cg-900        = design=designs/uoq_cg.json layout=build/cg/final netlist=build/cg/synth/uoq.v \
  sdc=constraints/uoq_cg/uoq_func.sdc model=build/cg_src/model/fakeregfile_64x64.v
AVERAGE_VARS_sp-900        = design=designs/uoq_cg.json layout=build/sp/final netlist=build/cg/synth/uoq.v \
  sdc=constraints/uoq_cg/uoq_func.sdc model=build/cg_src/model/fakeregfile_64x64.v
AVERAGE_VARS_released-1000 = design=designs/uoq_1000.json layout=build/g1000/eco/final netlist=build/g1000/synth/uoq.v \
  sdc=constraints/uoq_1000/uoq_func.sdc model=model/fakeregfile_64x64.v
AVERAGE_VARS_cg-1000       = design=designs/uoq_cg_1000.json layout=build/g1000/cg/final netlist=build/g1000/cg/synth/uoq.v \
  sdc=constraints/uoq_1000/uoq_func.sdc model=build/cg_src/model/fakeregfile_64x64.v
AVERAGE_VARS_sp-1000       = design=designs/uoq_cg_1000.json layout=build/g1000/sp/final netlist=build/g1000/cg/synth/uoq.v \
  sdc=constraints/uoq_1000/uoq_func.sdc model=build/cg_src/model/fakeregfile_64x64.v
AVERAGE_JOBS ?= 2

average-%:
	signoff run signoff/uoq_average_power.toml --only power -j $(AVERAGE_JOBS) --out build/signoff/average-$* \
	  -D variant=$* $(addprefix -D ,$(AVERAGE_VARS_$*))

# For example make average_power_sp-900: release 1.3 and release 1.4 of the
# 900 MHz grade, the second held to its share of the first and its bound.
.PHONY: average_power_cg-900 average_power_cg-1000 average_power_sp-900 average_power_sp-1000
average_power_cg-900 average_power_cg-1000 average_power_sp-900 average_power_sp-1000: average_power_%:
	@status=0; before=$(AVERAGE_BEFORE_$(firstword $(subst -, ,$*)))-$(lastword $(subst -, ,$*)); \
	$(MAKE) -k --no-print-directory average-$$before average-$* || status=1; \
	python3 scripts/check_average_power.py --released build/signoff/average-$$before/report.json \
	  --eco build/signoff/average-$*/report.json --ratio $(AVERAGE_RATIO_$(firstword $(subst -, ,$*))) \
	  --bound $(AVERAGE_BOUND_$*) || status=1; \
	exit $$status

.PHONY: signoff signoff_1_3 signoff_1_2 signoff_1000 build_900 build_1000 cg_build_900 cg_build_1000 \
        release_900 release_1000 judge_900 judge_1000 cg_judge_900 cg_judge_1000 judged_900 judged_1000 \
        cg_judged_900 cg_judged_1000 checked_900 checked_1000 cg_checked_900 cg_checked_1000 \
        released_900 released_1000
signoff:
	@status=0; \
	$(MAKE) --no-print-directory cg_sources || status=1; \
	$(MAKE) -k -j 2 --no-print-directory build_900 build_1000 || status=1; \
	$(MAKE) -k -j 2 --no-print-directory judge_900 judge_1000 || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL make signoff: see the sign-off reports and the own checks above"; fi; \
	exit $$status

signoff_1_3:
	@status=0; \
	$(MAKE) --no-print-directory cg_sources || status=1; \
	$(MAKE) -k -j 2 --no-print-directory cg_build_900 cg_build_1000 || status=1; \
	$(MAKE) -k -j 2 --no-print-directory cg_judge_900 cg_judge_1000 || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL make signoff_1_3: see the sign-off reports and the own checks above"; fi; \
	exit $$status

# Each grade's release, then its clock-gating ECO, then its spares.
release_900 release_1000: release_%:
	$(MAKE) GRADE=$* synth
	$(MAKE) GRADE=$* route
	$(MAKE) GRADE=$* hold_eco hold_eco_gds

cg_build_900 cg_build_1000: cg_build_%: release_%
	$(MAKE) GRADE=$* cg_sources
	$(MAKE) GRADE=$* cg_synth
	$(MAKE) GRADE=$* cg_layout
	$(MAKE) GRADE=$* cg_views

build_900 build_1000: build_%: cg_build_%
	$(MAKE) GRADE=$* sp_layout
	$(MAKE) GRADE=$* sp_views

# The sign-off run beside the other checks, which follow one another.
judge_grade = @status=0; \
	$(MAKE) -k -j 2 --no-print-directory $(1)judged_$(2) $(1)checked_$(2) || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL grade $(2): see the sign-off report and the checks above"; fi; \
	exit $$status

judge_900 judge_1000: judge_%:
	$(call judge_grade,,$*)

cg_judge_900 cg_judge_1000: cg_judge_%:
	$(call judge_grade,cg_,$*)

judged_900 judged_1000: judged_%:
	signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_$*)

cg_judged_900 cg_judged_1000: cg_judged_%:
	signoff run $(CG_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CG_OUT_$*)

checked_900 checked_1000: checked_%:
	@failed=""; \
	$(MAKE) --no-print-directory GRADE=$* own-checks CHECK_NETLIST=$(GRADE_DIR_$*)/sp/final.v \
	  CHECK_CHAINS=$(GRADE_DIR_$*)/sp/chains.txt CHECK_MODEL=$(CG_MODEL) CHECK_RTL="$(CG_RTL_FILES)" \
	  || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory GRADE=$* sp_reach || failed="$$failed spare-reach"; \
	$(MAKE) --no-print-directory GRADE=$* $(call sp_kept,$*) sp_equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory GRADE=$* $(call sp_kept,$*) sp_check_views || failed="$$failed views"; \
	$(MAKE) --no-print-directory average_power_sp-$* || failed="$$failed average-power"; \
	if [ -n "$$failed" ]; then echo "FAIL grade $* checks:$$failed"; exit 1; fi; \
	echo "PASS grade $* checks: own checks, spare reach, equivalence with the patched RTL, views, average power"

cg_checked_900 cg_checked_1000: cg_checked_%:
	@failed=""; \
	$(MAKE) --no-print-directory GRADE=$* own-checks CHECK_NETLIST=$(GRADE_DIR_$*)/cg/final.v \
	  CHECK_CHAINS=$(GRADE_DIR_$*)/cg/chains.txt CHECK_MODEL=$(CG_MODEL) CHECK_RTL="$(CG_RTL_FILES)" \
	  || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory GRADE=$* $(call cg_kept,$*) cg_equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory GRADE=$* $(call cg_kept,$*) cg_check_views || failed="$$failed views"; \
	$(MAKE) --no-print-directory average_power_cg-$* || failed="$$failed average-power"; \
	if [ -n "$$failed" ]; then echo "FAIL grade $* checks:$$failed"; exit 1; fi; \
	echo "PASS grade $* checks: own checks, equivalence with the patched RTL, views, average power"

# RELEASE 1.2
# Release 1.1 at 900 MHz and the 1.0 GHz grade, built and judged as they were
# released, each with its views and the own checks on its netlist.
signoff_1_2:
	@status=0; \
	$(MAKE) -k -j 2 --no-print-directory released_900 released_1000 || status=1; \
	$(MAKE) -k -j 2 --no-print-directory judge_released_900 judge_released_1000 || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL make signoff_1_2: see the sign-off reports and the own checks above"; fi; \
	exit $$status

signoff_1000:
	$(MAKE) --no-print-directory released_900
	$(MAKE) --no-print-directory released_1000
	$(MAKE) --no-print-directory judge_released_1000

released_900 released_1000: released_%: release_%
	$(MAKE) GRADE=$* grade_views

# The grade's own folders come from GRADE, given on the command line.
.PHONY: grade_views judge_released_900 judge_released_1000
grade_views: $(ECO_DIR)/chains.txt $(ECO_DIR)/power_sources.toml
	$(MAKE) views VIEW_FROM=$(ECO_DIR)

judge_released_900 judge_released_1000: judge_released_%:
	@status=0; \
	signoff run $(RELEASED_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(RELEASED_OUT_$*) || status=1; \
	$(MAKE) --no-print-directory GRADE=$* own-checks \
	  CHECK_NETLIST=$(GRADE_DIR_$*)/eco/final.v CHECK_CHAINS=$(GRADE_DIR_$*)/eco/chains.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL grade $*: see the sign-off report and the own checks above"; fi; \
	exit $$status

signoff_1_0:
	$(MAKE) synth
	$(MAKE) route views
	@status=0; \
	signoff run signoff/uoq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/uoq || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL make signoff_1_0: see the sign-off report and the own checks above"; fi; \
	exit $$status

.PHONY: times clean_pnr
times:
	@cat $(LOG_DIR)/*.time

clean_pnr:
	rm -rf $(RESULTS_DIR)

# HOLD ECO
# Release 1.1 adds hold margin to the finished 1.0 database. The 1.0 build
# above stays as it was, and the ECO works on a copy in ECO_DIR: hold repair
# at every sign-off corner and mode, routing of the touched nets, and
# extraction of the written DEF by the open tool that sign-off uses. Its
# database, DEF, netlist, parasitics and GDS take the names of the 1.0 ones.
include eco/config.mk
ECO_INPUTS = $(addprefix $(RESULTS_DIR)/final,.odb .def)
ECO_SCRIPTS = eco/hold.tcl eco/extract.tcl eco/hold_rounds.py eco/config.mk
ECO_SDC = $(wildcard $(MODE_SDC_STEM)*.sdc) $(SDC_TCL)
eco_env = REPORTS_DIR=$(ECO_DIR)/reports ECO_DIR=$(ECO_DIR)

.PHONY: hold_eco hold_eco_gds
hold_eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef
hold_eco_gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/hold.odb: $(call stamp,$(ECO_INPUTS)) $(call stamp,$(ECO_SCRIPTS)) $(call stamp,$(ECO_SDC)) $(call stamp,$(ROUTE_FILES))
	@mkdir -p $(ECO_DIR)/reports
	$(eco_env) python3 eco/hold_rounds.py --start $(RESULTS_DIR)/final --dir $(ECO_DIR) \
	  --corners "$(ECO_CORNERS)" --modes "$(ECO_MODES)" --rounds $(ECO_ROUNDS) --target $(ECO_HOLD_MARGIN) \
	  --timer "$(PNR) -exit" --extractor "$(ECO_EXTRACTOR)" 2>&1 | tee $(ECO_DIR)/hold_rounds.log

$(ECO_DIR)/hold.def $(ECO_DIR)/hold.spef: $(ECO_DIR)/hold.odb ;

$(ECO_DIR)/final.odb: $(call stamp,eco/finish.tcl) $(call stamp,$(ECO_DIR)/hold.odb) $(call stamp,$(ROUTE_FILES))
	$(eco_env) $(PNR) -exit eco/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/finish.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.spef: $(call stamp,eco/extract.tcl) $(call stamp,$(ECO_DIR)/final.def)
	ECO_FROM=$(ECO_DIR)/final ECO_TO=$(ECO_DIR)/final $(ECO_EXTRACTOR) eco/extract.tcl > $(ECO_DIR)/logs/final_extract.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/final_extract.log; exit 1; }

$(ECO_DIR)/final.gds: $(call stamp,flow/gds_merge.py) $(call stamp,$(ECO_DIR)/final.def)
	$(PYTHON) flow/gds_merge.py $(ECO_DIR)/final.def $@ 2>&1 | tee $(ECO_DIR)/logs/gds_merge.log

# The chains and the supply points are those of 1.0, since the ECO moves
# no flop and no strap.
$(ECO_DIR)/chains.txt $(ECO_DIR)/power_sources.toml: $(ECO_DIR)/%: $(call stamp,$(RESULTS_DIR)/%)
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/$* $@

# PROJECT CHECKS
# The checks that sign-off does not make. They run on CHECK_NETLIST, the
# routed netlist unless another is named, with its chain file, and the shift
# IR drop on the database and SPEF beside it. CHECK_RTL and CHECK_MODEL name
# the RTL and the register-file model, such as the clock-gating ECO's.
include tools/checks.mk
CHECK_NETLIST ?= $(RESULTS_DIR)/final.v
CHECK_CHAINS ?= $(RESULTS_DIR)/chains.txt
CHECK_MODEL ?= model/fakeregfile_64x64.v
CHECK_RTL ?= $(RTL_FILES)
CELL_MODELS = $(OWN_DIR)/cell_models.v
OWN_CHECKS = check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir

.PHONY: own-checks own-cases $(OWN_CHECKS)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# The shift bench also leaves the activity of its last cycles for the power.
check-scan-shift: $(CELL_MODELS)
	python3 scripts/check_scan_shift.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) --macro $(CHECK_MODEL) \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --log $(OWN_DIR)/scan_shift.log --vcd $(OWN_DIR)/shift.vcd

check-reset-x: $(CELL_MODELS)
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) --macro $(CHECK_MODEL) \
	  --log $(OWN_DIR)/reset_x_rtl.log $(CHECK_RTL)
	python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) --macro $(CHECK_MODEL) \
	  --log $(OWN_DIR)/reset_x_netlist.log $(CHECK_NETLIST)

# The BIST pattern is written here and played as it is by the clean run.
MBIST_PATTERN = $(OWN_DIR)/mbist.pat

$(MBIST_PATTERN): scripts/bist_pattern.py
	@mkdir -p $(@D)
	python3 scripts/bist_pattern.py $@

check-mbist-gates: $(CELL_MODELS) $(MBIST_PATTERN)
	python3 scripts/check_mbist.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) --macro $(CHECK_MODEL) \
	  --pattern $(MBIST_PATTERN) --log-prefix $(OWN_DIR)/mbist $(CHECK_NETLIST)

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

# The grid is solved with each cell at its power in the shift bench's
# activity, fed at sign-off's bump points.
SHIFT_IR_DIR = $(OWN_DIR)/shift_ir
check-shift-ir: check-scan-shift
	SHIFT_ODB=$(CHECK_NETLIST:.v=.odb) SHIFT_SPEF=$(CHECK_NETLIST:.v=.spef) SHIFT_VCD=$(OWN_DIR)/shift.vcd \
	  SHIFT_SOURCES=signoff/uoq_power_sources.toml SHIFT_IR_DIR=$(SHIFT_IR_DIR) \
	  $(CHECK_POWER) scripts/shift_ir.tcl > $(OWN_DIR)/shift_ir.log 2>&1 || { tail -5 $(OWN_DIR)/shift_ir.log; exit 1; }
	python3 scripts/check_shift_ir.py --power $(SHIFT_IR_DIR)/power.txt --log $(OWN_DIR)/shift_ir.log \
	  $(SHIFT_IR_DIR)/VDD.voltage.csv $(SHIFT_IR_DIR)/VSS.voltage.csv

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(OWN_CHECKS)"

# Each check is seen to fail on its bad input in tests/cases, with the
# failure that the input was made for. The IR case also holds one rail at
# exactly 3.000%, which passes.
expect_failure = @echo "--- $(2)"; \
	if $(1) > $(OWN_DIR)/case.log 2>&1; then status=0; else status=$$?; fi; \
	cat $(OWN_DIR)/case.log; \
	if [ $$status -eq 0 ] || ! grep -q -e '$(3)' $(OWN_DIR)/case.log; then \
	  echo "FAIL own-cases: $(2) did not fail with '$(3)'"; exit 1; \
	fi

own-cases: $(CELL_MODELS) $(MBIST_PATTERN)
	$(call expect_failure,python3 scripts/check_scan_shift.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --netlist tests/cases/scan_shift_netlist.v --chains tests/cases/scan_shift_chains.txt \
	  --log $(OWN_DIR)/case_scan_shift.log,scan shift with a wrong length and an extra inversion,SCAN chain 12 FAIL)
	$(call expect_failure,python3 scripts/check_reset_x.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --log $(OWN_DIR)/case_reset_x.log tests/cases/reset_x_uoq.v,reset with a ready flop that no reset clears,RESET X dec_ready FAIL)
	$(call expect_failure,python3 scripts/check_mbist.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --pattern $(MBIST_PATTERN) --macro tests/cases/mbist_faulty_model.v --log-prefix $(OWN_DIR)/case_mbist \
	  $(RTL_FILES),memory BIST with an unplanted fault,MBIST bank 0 first failing row FAIL read 0x9)
	$(call expect_failure,python3 scripts/check_mbist.py --simulator "$(CHECK_SIM)" --cells $(CELL_MODELS) \
	  --pattern tests/cases/mbist_wrong_tdo.pat --log-prefix $(OWN_DIR)/case_mbist_pattern \
	  $(RTL_FILES),memory BIST pattern with one wrong expected TDO bit,MBIST bank 4 fail FAIL read 0x0)
	$(call expect_failure,python3 scripts/check_slvt.py tests/cases/slvt_netlist.v,SLVT share of 30%,FAIL check_slvt: SLVT share 30.00%)
	$(call expect_failure,python3 scripts/check_views.py --only abstract --lef tests/cases/views_pin_side.lef \
	  --def tests/cases/views_pin_side.def,abstract with a pin on the wrong side,FAIL check_views: abstract pin dec_ready on side W where the DEF has N)
	$(call expect_failure,python3 scripts/check_shift_ir.py --power tests/cases/shift_ir_power.txt \
	  --log tests/cases/shift_ir.log tests/cases/shift_ir_VDD.voltage.csv tests/cases/shift_ir_VSS.voltage.csv,IR drop \
	  of 3.2% on VDD at 1.25 times the shift power,FAIL check_shift_ir: VDD 3.200%)
	grep -q '^PASS check_shift_ir: VSS 3.000% ' $(OWN_DIR)/case.log
	$(call expect_failure,python3 scripts/check_shift_ir.py --power tests/cases/shift_ir_power.txt \
	  --log tests/cases/shift_ir.log tests/cases/shift_ir_VDD.voltage.csv,IR drop without the VSS voltages,no voltage file of VSS)
	$(call expect_failure,python3 scripts/check_average_power.py --released tests/cases/average_power_released.json \
	  --eco tests/cases/average_power_eco.json --ratio 0.80 --bound 57.7,average power 19.5% below the released,FAIL check_average_power: uoq-average-cg-900 58.10 mW)
	$(call expect_failure,python3 scripts/eco_changes.py tests/cases/eco_changes_no_nets.def \
	  tests/cases/eco_changes_no_nets.def,ECO listing of a DEF without nets,FAIL eco_changes: tests/cases/eco_changes_no_nets.def has no NETS section)
	$(call expect_failure,python3 scripts/gate_timing_table.py --before tests/cases/gate_timing_unread.txt \
	  --after tests/cases/gate_timing_unread.txt,clock-gate timing report with an unread slack,FAIL gate_timing_table: tests/cases/gate_timing_unread.txt:3 unread slack)
	$(call expect_failure,python3 scripts/power_table.py "case:bank phase:tests/cases/power_table_no_vss.json",power table of a report without the VSS drop,FAIL power_table: tests/cases/power_table_no_vss.json has no drop of VSS)
	$(call expect_failure,python3 scripts/check_spare_reach.py --def tests/cases/spare_reach_far.def --mix $(SPARE_MIX) \
	  $(addprefix --lef ,$(SPARE_LEFS)),spare reach with a cell 25 um from the only cluster,FAIL check_spare_reach: 1 cells beyond 20.0 um)
	$(call expect_failure,python3 scripts/check_spare_reach.py --def tests/cases/spare_reach_incomplete.def --mix $(SPARE_MIX) \
	  $(addprefix --lef ,$(SPARE_LEFS)),spare reach with a cluster that lacks its flop,FAIL check_spare_reach: cluster 00 matches no kind of the mix)
	$(call expect_failure,python3 scripts/spare_list.py tests/cases/spare_list_unplaced.def \
	  $(OWN_DIR)/case_spares.csv,spare list of a DEF with an unplaced spare,FAIL spare_list: tests/cases/spare_list_unplaced.def:26: spare cell spare_00_AND2_0 is not placed)
	$(call expect_failure,python3 scripts/spef_compare.py --before tests/cases/spef_compare_before.spef \
	  --after tests/cases/spef_compare_after.spef \
	  --changed tests/cases/spef_compare_changed.txt,parasitics of an untouched net with one resistor changed,FAIL spef_compare: 1 of 2 untouched nets differ)
	$(MAKE) --no-print-directory cg_gate_cases
	@echo "PASS own-cases: every check failed on its bad input"

# MUTANT PROOFS
# Proofs that the survivors of the sign-off's mutant check cannot change the
# outputs. Every survivor must be proved and every control must fail, since
# a control that proves would make the proof say nothing.
.PHONY: mutant-proofs mutant-proofs-cases
mutant-proofs:
	python3 scripts/mutant_proofs.py --cases tests/proofs/mutant_proofs.toml --work build/proofs

mutant-proofs-cases:
	@mkdir -p $(OWN_DIR)
	$(call expect_failure,python3 scripts/mutant_proofs.py --cases tests/proofs/bad_cases.toml --work build/proofs/cases,\
	  mutant proofs with a control that proves and a false proof and a loose substitution,FAIL mutant-proofs: 3 of 3 cases)
	grep -q 'equivalent_control .* the control was proved' $(OWN_DIR)/case.log
	grep -q 'false_proof .* disproved' $(OWN_DIR)/case.log
	grep -q 'loose_find .* occurs 2 times' $(OWN_DIR)/case.log
	@echo "PASS mutant-proofs-cases: each bad case failed as intended"

# DROP ESTIMATE
# Static drop of a stage, such as make ir_estimate IR_STAGE=8_global_route
# IR_POWER_FILE=<instance power table>; without a table the timer's power at
# a default activity is used.
IR_STAGE ?= 8_global_route
export IR_STAGE IR_POWER_FILE IR_SPICE
.PHONY: ir_estimate
ir_estimate:
	@mkdir -p $(REPORTS_DIR)
	$(PNR) -exit flow/ir_estimate.tcl 2>&1 | tee $(LOG_DIR)/ir_estimate_$(IR_STAGE).log

# CLOCK-GATING ECO
# Release 1.3 gates each macro's wclk and rclk on the finished database of
# the grade's release: release 1.1 at 900 MHz and release 1.2's grade at
# 1.0 GHz. The RTL and model patches are applied to copies, the patched RTL
# is synthesized for equivalence, and the layout stages follow the hold ECO
# in CG_DIR.
-include eco/clock_gating.mk
include eco/gates.mk
CG_DIR = $(GRADE_DIR)/cg
CG_START = $(ECO_DIR)/final
CG_SDC_STEM_900  = constraints/uoq_cg/uoq_
CG_SDC_STEM_1000 = constraints/uoq_1000/uoq_
CG_SDC_STEM = $(CG_SDC_STEM_$(GRADE))
cg_env = REPORTS_DIR=$(CG_DIR)/reports ECO_DIR=$(CG_DIR) MODE_SDC_STEM=$(CG_SDC_STEM)
cg_stage = @mkdir -p $(CG_DIR)/reports $(CG_DIR)/logs; \
	$(cg_env) CG_FROM=$(2) CG_TO=$(CG_DIR)/$(1) /usr/bin/time -f "$(1) %e s %M kB" -o $(CG_DIR)/logs/$(1).time \
	$(PNR) -exit eco/$(3).tcl 2>&1 | tee $(CG_DIR)/logs/$(1).log

.PHONY: cg_gates cg_route
cg_gates: $(CG_DIR)/gates.odb
cg_route: $(CG_DIR)/routed.odb

$(CG_DIR)/gates.odb: $(call stamp,eco/clock_gates.tcl eco/gates.mk $(CG_START).odb) $(call stamp,$(ROUTE_FILES))
	$(call cg_stage,gates,$(CG_START),clock_gates)

$(CG_DIR)/gates.def $(CG_DIR)/gates.nets: $(CG_DIR)/gates.odb ;

$(CG_DIR)/routed.odb: $(call stamp,eco/clock_gates_route.tcl $(CG_DIR)/gates.odb $(CG_DIR)/gates.nets) $(call stamp,$(ROUTE_FILES))
	$(call cg_stage,routed,$(CG_DIR)/gates,clock_gates_route)

$(CG_DIR)/routed.def: $(CG_DIR)/routed.odb ;

# Hold is repaired and setup timed in every mode at every corner, as in the
# hold ECO, under the grade's constraints of the ECO.
.PHONY: cg_hold cg_finish cg_gds cg_views cg_check_views cg_synth cg_equiv cg_layout
cg_hold: $(CG_DIR)/hold.odb
cg_finish: $(CG_DIR)/final.odb $(CG_DIR)/final.spef
cg_gds: $(CG_DIR)/final.gds

$(CG_DIR)/hold.odb: $(call stamp,$(CG_DIR)/routed.odb $(CG_DIR)/routed.def) $(call stamp,$(ECO_SCRIPTS)) \
                    $(call stamp,$(wildcard $(CG_SDC_STEM)*.sdc) $(SDC_TCL)) $(call stamp,$(ROUTE_FILES))
	@mkdir -p $(CG_DIR)/reports
	$(cg_env) python3 eco/hold_rounds.py --start $(CG_DIR)/routed --dir $(CG_DIR) \
	  --corners "$(ECO_CORNERS)" --modes "$(ECO_MODES)" --rounds $(ECO_ROUNDS) --target $(ECO_HOLD_MARGIN) \
	  --timer "$(PNR) -exit" --extractor "$(ECO_EXTRACTOR)" 2>&1 | tee $(CG_DIR)/hold_rounds.log

$(CG_DIR)/hold.def $(CG_DIR)/hold.spef: $(CG_DIR)/hold.odb ;

$(CG_DIR)/final.odb: $(call stamp,eco/finish.tcl $(CG_DIR)/hold.odb) $(call stamp,$(ROUTE_FILES))
	$(cg_env) $(PNR) -exit eco/finish.tcl 2>&1 | tee $(CG_DIR)/logs/finish.log

$(CG_DIR)/final.def $(CG_DIR)/final.v: $(CG_DIR)/final.odb ;

$(CG_DIR)/final.spef: $(call stamp,eco/extract.tcl $(CG_DIR)/final.def)
	ECO_FROM=$(CG_DIR)/final ECO_TO=$(CG_DIR)/final $(ECO_EXTRACTOR) eco/extract.tcl > $(CG_DIR)/logs/final_extract.log 2>&1 \
	  || { tail -5 $(CG_DIR)/logs/final_extract.log; exit 1; }

$(CG_DIR)/final.gds: $(call stamp,flow/gds_merge.py $(CG_DIR)/final.def)
	$(PYTHON) flow/gds_merge.py $(CG_DIR)/final.def $@ 2>&1 | tee $(CG_DIR)/logs/gds_merge.log

# The chains and supply points are those of the release, since the gates
# are no scan cells and the straps stay.
$(CG_DIR)/chains.txt $(CG_DIR)/power_sources.toml: $(CG_DIR)/%: $(call stamp,$(ECO_DIR)/%)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/$* $@

# A make called with the ECO's constraints or netlist must not reach back
# into the release's stages, which would rebuild them with those, so it
# takes the ECO's finished files as they are (-o). The make that calls it
# brings them up to date first.
CG_FINAL = $(addprefix $(CG_DIR)/,final.odb final.def final.v final.gds final.spef chains.txt power_sources.toml)
cg_keep = $(addprefix -o ,$(CG_FINAL))
cg_kept = $(addprefix -o $(GRADE_DIR_$(1))/cg/,final.odb final.def final.v final.gds final.spef chains.txt power_sources.toml)

cg_views: $(CG_FINAL)
	$(MAKE) $(cg_keep) views VIEW_FROM=$(CG_DIR) VIEW_SDC_STEM=$(CG_SDC_STEM)

cg_check_views: $(CG_FINAL)
	$(MAKE) $(cg_keep) check-views VIEW_FROM=$(CG_DIR) VIEW_SDC_STEM=$(CG_SDC_STEM)

# The patched RTL is synthesized as the grade's netlist was, for the
# equivalence of the ECO's netlist and for sign-off's.
cg_synth: cg_sources
	$(MAKE) synth SYNTH_DIR=$(CG_DIR)/synth RTL_FILES="$(CG_RTL_FILES)"

cg_equiv: cg_synth $(CG_FINAL)
	$(MAKE) $(cg_keep) equiv-layout SYNTH_DIR=$(CG_DIR)/synth RTL_FILES="$(CG_RTL_FILES)" LAYOUT_NETLIST=$(CG_DIR)/final.v \
	  EQUIV_DIR=$(EQUIV_DIR)/cg

cg_layout: cg_gates cg_route cg_hold cg_finish cg_gds

# The macro clock pins' arrival and slew, and the worst paths into and out
# of the macros and into the gates' enables, at each corner in each mode, in
# the timer that sign-off uses, one corner a session. GATE_LAYOUT names the
# layout without extension, such as the released database before the ECO.
GATE_LAYOUT ?= $(CG_DIR)/final
GATE_SDC_STEM ?= $(CG_SDC_STEM)
GATE_MODES ?= func shift capture mbist tap
GATE_REPORT ?= $(CG_DIR)/reports/clock_gate_timing.txt
export GATE_PATH_TO GATE_FREE_SCAN_EN
.PHONY: clock_gate_timing
clock_gate_timing:
	@mkdir -p $(dir $(GATE_REPORT)) $(dir $(GATE_REPORT))gate_timing
	for mode in $(GATE_MODES); do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -P 3 -n 2 sh -c 'GATE_CORNER=$$1 GATE_MODE=$$0 GATE_LAYOUT=$(GATE_LAYOUT) GATE_SDC=$(GATE_SDC_STEM)$$0.sdc \
	    openroad -no_init -exit scripts/clock_gate_timing.tcl > $(dir $(GATE_REPORT))gate_timing/$$0_$$1.log 2>&1 \
	    || { tail -5 $(dir $(GATE_REPORT))gate_timing/$$0_$$1.log; exit 1; }'
	cat $(foreach mode,$(GATE_MODES),$(foreach corner,SS TT FF,$(dir $(GATE_REPORT))gate_timing/$(mode)_$(corner).log)) \
	  | grep '^GATES' > $(GATE_REPORT)
	cat $(GATE_REPORT)

# The ECO's finished layout drawn as the README picture, with its clock gates
# marked, such as make GRADE=1000 cg_picture CG_PICTURE=runs/r17_layout_1000.png
CG_PICTURE ?= $(CG_DIR)/final_gates.png
.PHONY: cg_picture
cg_picture:
	$(MAKE) --no-print-directory readme_picture LAYOUT_PICTURE_DEF=$(CG_DIR)/final.def LAYOUT_PICTURE=$(CG_PICTURE) \
	  LAYOUT_PICTURE_MARK='u_bank[0-9]+\.u_(write|read)_gate\.u_icg' LAYOUT_PICTURE_MARK_LABEL='ECO CLOCK GATES'

# The clock-gate timing of the released database and of the ECO's, side by
# side in two tables, for the run record.
.PHONY: clock_gate_tables
clock_gate_tables:
	$(MAKE) --no-print-directory clock_gate_timing GATE_LAYOUT=$(CG_START) GATE_REPORT=$(CG_DIR)/reports/gate_timing_before/report.txt
	$(MAKE) --no-print-directory clock_gate_timing GATE_LAYOUT=$(CG_DIR)/final GATE_REPORT=$(CG_DIR)/reports/gate_timing_after/report.txt
	python3 scripts/gate_timing_table.py --before $(CG_DIR)/reports/gate_timing_before/report.txt \
	  --after $(CG_DIR)/reports/gate_timing_after/report.txt | tee $(CG_DIR)/reports/gate_timing_tables.txt

# The cells and nets that the ECO added, removed or changed against the
# released database, for its run record.
.PHONY: cg_changes
cg_changes: $(CG_DIR)/final.def
	python3 scripts/eco_changes.py $(CG_START).def $(CG_DIR)/final.def | tee $(CG_DIR)/reports/eco_changes.txt

# The wires of any routed DEF, extracted as sign-off extracts them, such as
# make extract_layout EXTRACT_LAYOUT=build/cg/routed
.PHONY: extract_layout
extract_layout:
	ECO_FROM=$(EXTRACT_LAYOUT) ECO_TO=$(EXTRACT_LAYOUT) $(ECO_EXTRACTOR) eco/extract.tcl > $(EXTRACT_LAYOUT)_extract.log 2>&1 \
	  || { tail -5 $(EXTRACT_LAYOUT)_extract.log; exit 1; }

# SPARE CELLS
# Release 1.4 adds spare-cell clusters to each grade's release 1.3 database
# (see the file).
include eco/spares.mk
