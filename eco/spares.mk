# SPARE CELLS
# Release 1.4 adds clusters of spare cells to the grade's release 1.3
# database, so that a later fix needs new metal masks only. The clusters
# stand on a staggered grid whose radius leaves SPARE_ALLOWANCE of the 20 um
# reach for the cluster's own extent and for its distance to free sites.
SP_DIR = $(GRADE_DIR)/sp
SP_START = $(CG_DIR)/final
SPARE_MIX = eco/spare_mix.txt
SPARE_REACH = 20
SPARE_ALLOWANCE = 5.5
SPARE_ATTEMPTS = 24
SPARE_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
SPARE_SCRIPTS = eco/spare_place.py scripts/spare_grid.py eco/spares.tcl eco/spares_route.tcl $(SPARE_MIX)
# A spare flop makes the other flops on its leaf net see their clock later,
# by up to 2.3 ps at FF in the builds of release 1.4, so no spare flop joins
# a leaf net that clocks a flop with less than SPARE_LEAF_HOLD ps of hold
# slack at FF in any mode of the database that the spares go into.
SPARE_LEAF_HOLD = 13
sp_env = REPORTS_DIR=$(SP_DIR)/reports ECO_DIR=$(SP_DIR) MODE_SDC_STEM=$(CG_SDC_STEM)
spare_grid = python3 scripts/spare_grid.py --def $(SP_START).def --mix $(SPARE_MIX) $(addprefix --lef ,$(SPARE_LEFS)) \
	--reach $(SPARE_REACH) --allowance $(SPARE_ALLOWANCE)

.PHONY: sp_place sp_route sp_hold sp_finish sp_layout sp_views sp_check_views sp_equiv sp_reach sp_list \
        sp_parasitics sp_changes sp_picture

# FLOPS WITH LITTLE HOLD SLACK
$(SP_DIR)/tight_hold.txt: $(call stamp,eco/tight_hold.tcl $(SP_START).odb $(SP_START).spef) \
                          $(call stamp,$(wildcard $(CG_SDC_STEM)*.sdc) $(SDC_TCL)) $(call stamp,$(ROUTE_FILES))
	@mkdir -p $(SP_DIR)/logs
	@for mode in $(ECO_MODES); do \
	  $(sp_env) CORNERS=FF ECO_MODE=$$mode ECO_FROM=$(SP_START) SPARE_LEAF_HOLD=$(SPARE_LEAF_HOLD) \
	    TIGHT_OUT=$(SP_DIR)/tight_hold_$$mode.txt $(PNR) -exit eco/tight_hold.tcl > $(SP_DIR)/logs/tight_hold_$$mode.log 2>&1 \
	    || { tail -5 $(SP_DIR)/logs/tight_hold_$$mode.log; exit 1; }; \
	  grep '^tight_hold ' $(SP_DIR)/logs/tight_hold_$$mode.log || { echo "FAIL tight_hold: no summary for $$mode"; exit 1; }; \
	done
	cat $(foreach mode,$(ECO_MODES),$(SP_DIR)/tight_hold_$(mode).txt) | sort > $@

# PLACE AND ROUTE AMONG HELD WIRES
sp_place: $(SP_DIR)/held_routed.def
$(SP_DIR)/held_routed.def: $(call stamp,$(SPARE_SCRIPTS) $(SP_START).odb $(SP_START).def $(SP_DIR)/tight_hold.txt) $(call stamp,$(ROUTE_FILES))
	@mkdir -p $(SP_DIR)/reports
	$(sp_env) SPARE_TIGHT_HOLD=$(SP_DIR)/tight_hold.txt python3 eco/spare_place.py --start $(SP_START) --dir $(SP_DIR) --grid "$(spare_grid)" \
	  --timer "$(PNR) -exit" --rounds $(SPARE_ATTEMPTS) 2>&1 | tee $(SP_DIR)/spare_place.log

$(SP_DIR)/placed.def $(SP_DIR)/placed.nets $(SP_DIR)/held_routed.branches: $(SP_DIR)/held_routed.def ;

# Only the new nets' wiring is taken from the scratch session, and each
# branch's wiring is added to its leaf net's.
$(SP_DIR)/spliced.def: $(call stamp,scripts/def_splice.py $(SP_DIR)/held_routed.def)
	python3 scripts/def_splice.py --into $(SP_DIR)/placed.def --routed $(SP_DIR)/held_routed.def \
	  --nets $(SP_DIR)/placed.nets --branches $(SP_DIR)/held_routed.branches --out $@

sp_route: $(SP_DIR)/routed.odb
$(SP_DIR)/routed.odb: $(call stamp,eco/spares_import.tcl $(SP_DIR)/spliced.def) $(call stamp,$(FLOW_FILES))
	SPARE_FROM=$(SP_DIR)/spliced SPARE_TO=$(SP_DIR)/routed $(PNR) -exit eco/spares_import.tcl 2>&1 \
	  | tee $(SP_DIR)/logs/routed.log

$(SP_DIR)/routed.def: $(SP_DIR)/routed.odb ;

# TIMING
# Every mode and corner is timed first, and the hold rounds of the hold ECO
# are the fallback: they run only where a mode misses the goal of
# SPARE_HOLD_GOAL ps, and then repair to ECO_HOLD_MARGIN.
SPARE_HOLD_GOAL = 10
sp_hold: $(SP_DIR)/hold.odb
$(SP_DIR)/hold.odb: $(call stamp,$(SP_DIR)/routed.odb $(SP_DIR)/routed.def) $(call stamp,$(ECO_SCRIPTS)) \
                    $(call stamp,$(wildcard $(CG_SDC_STEM)*.sdc) $(SDC_TCL)) $(call stamp,$(ROUTE_FILES))
	@mkdir -p $(SP_DIR)/reports
	$(sp_env) python3 eco/hold_rounds.py --check-first --check-target $(SPARE_HOLD_GOAL) --start $(SP_DIR)/routed --dir $(SP_DIR) \
	  --corners "$(ECO_CORNERS)" --modes "$(ECO_MODES)" --rounds $(ECO_ROUNDS) --target $(ECO_HOLD_MARGIN) \
	  --timer "$(PNR) -exit" --extractor "$(ECO_EXTRACTOR)" 2>&1 | tee $(SP_DIR)/hold_rounds.log

$(SP_DIR)/hold.def $(SP_DIR)/hold.spef: $(SP_DIR)/hold.odb ;

# FINISH
sp_finish: $(SP_DIR)/final.odb $(SP_DIR)/final.spef
$(SP_DIR)/final.odb: $(call stamp,eco/finish.tcl $(SP_DIR)/hold.odb) $(call stamp,$(ROUTE_FILES))
	$(sp_env) $(PNR) -exit eco/finish.tcl 2>&1 | tee $(SP_DIR)/logs/finish.log

$(SP_DIR)/final.def $(SP_DIR)/final.v: $(SP_DIR)/final.odb ;

$(SP_DIR)/final.spef: $(call stamp,eco/extract.tcl $(SP_DIR)/final.def)
	ECO_FROM=$(SP_DIR)/final ECO_TO=$(SP_DIR)/final $(ECO_EXTRACTOR) eco/extract.tcl > $(SP_DIR)/logs/final_extract.log 2>&1 \
	  || { tail -5 $(SP_DIR)/logs/final_extract.log; exit 1; }

$(SP_DIR)/final.gds: $(call stamp,flow/gds_merge.py $(SP_DIR)/final.def)
	$(PYTHON) flow/gds_merge.py $(SP_DIR)/final.def $@ 2>&1 | tee $(SP_DIR)/logs/gds_merge.log

# The chains and supply points are release 1.3's, since no spare is a scan
# cell and the straps stay.
$(SP_DIR)/chains.txt $(SP_DIR)/power_sources.toml: $(SP_DIR)/%: $(call stamp,$(CG_DIR)/%)
	@mkdir -p $(@D)
	cp $(CG_DIR)/$* $@

sp_layout: $(SP_DIR)/final.odb $(SP_DIR)/final.spef $(SP_DIR)/final.gds $(SP_DIR)/spares.csv

# SPARE LIST
# Generated from the final DEF for whoever makes the next change, and
# compared with the committed copy by sign-off.
sp_list: $(SP_DIR)/spares.csv
$(SP_DIR)/spares.csv: $(call stamp,scripts/spare_list.py $(SP_DIR)/final.def)
	python3 scripts/spare_list.py $(SP_DIR)/final.def $@

# VIEWS, EQUIVALENCE AND OWN CHECKS
SP_FINAL = $(addprefix $(SP_DIR)/,final.odb final.def final.v final.gds final.spef chains.txt power_sources.toml)
sp_keep = $(addprefix -o ,$(SP_FINAL))
sp_kept = $(addprefix -o $(GRADE_DIR_$(1))/sp/,final.odb final.def final.v final.gds final.spef chains.txt power_sources.toml)

sp_views: $(SP_FINAL)
	$(MAKE) $(sp_keep) views VIEW_FROM=$(SP_DIR) VIEW_SDC_STEM=$(CG_SDC_STEM)

sp_check_views: $(SP_FINAL)
	$(MAKE) $(sp_keep) check-views VIEW_FROM=$(SP_DIR) VIEW_SDC_STEM=$(CG_SDC_STEM)

sp_equiv: cg_synth $(SP_FINAL)
	$(MAKE) $(sp_keep) equiv-layout SYNTH_DIR=$(CG_DIR)/synth RTL_FILES="$(CG_RTL_FILES)" LAYOUT_NETLIST=$(SP_DIR)/final.v \
	  EQUIV_DIR=$(EQUIV_DIR)/sp

sp_reach: $(SP_DIR)/final.def
	python3 scripts/check_spare_reach.py --def $(SP_DIR)/final.def --mix $(SPARE_MIX) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --reach $(SPARE_REACH)

# RUN RECORD
# The parasitics of every net that the spares left alone against release
# 1.3's, the cells and nets that changed, and the layout with its clusters.
# The nets whose pins the hold rounds changed or added count as changed.
# The first comparison holds the untouched nets to their resistors and
# reports the capacitance that the ECO's wires beside them add; the second
# extracts the ECO's layout with the spares' nets set back to release 1.3's
# wiring, or none, and holds every untouched net to release 1.3's
# parasitics exactly, so that the new wires alone account for the moved
# capacitance.
sp_parasitics: $(SP_DIR)/final.spef sp_changes
	sed -n 's/^  \(added\|changed\) *\([^ :]*\): .*/\2/p' $(SP_DIR)/reports/eco_changes.txt > $(SP_DIR)/reports/pin_nets.txt
	python3 scripts/spef_compare.py --wiring-only --before $(SP_START).spef --after $(SP_DIR)/final.spef \
	  --changed $(SP_DIR)/placed.nets $(SP_DIR)/reports/pin_nets.txt \
	  --report $(SP_DIR)/reports/parasitics.txt
	python3 scripts/def_restore.py --def $(SP_DIR)/final.def --earlier $(SP_START).def \
	  --nets $(SP_DIR)/placed.nets $(SP_DIR)/reports/pin_nets.txt --out $(SP_DIR)/restored.def
	ECO_FROM=$(SP_DIR)/restored ECO_TO=$(SP_DIR)/restored $(ECO_EXTRACTOR) eco/extract.tcl \
	  > $(SP_DIR)/logs/restored_extract.log 2>&1 || { tail -5 $(SP_DIR)/logs/restored_extract.log; exit 1; }
	python3 scripts/spef_compare.py --before $(SP_START).spef --after $(SP_DIR)/restored.spef \
	  --changed $(SP_DIR)/placed.nets $(SP_DIR)/reports/pin_nets.txt \
	  --report $(SP_DIR)/reports/parasitics_restored.txt

sp_changes: $(SP_DIR)/final.def
	python3 scripts/eco_changes.py $(SP_START).def $(SP_DIR)/final.def | tee $(SP_DIR)/reports/eco_changes.txt

SP_PICTURE ?= $(SP_DIR)/final_spares.png
sp_picture:
	$(MAKE) --no-print-directory readme_picture LAYOUT_PICTURE_DEF=$(SP_DIR)/final.def LAYOUT_PICTURE=$(SP_PICTURE) \
	  LAYOUT_PICTURE_MARK='spare_[0-9]+_.*' LAYOUT_PICTURE_MARK_LABEL='SPARE CLUSTERS'

# The clock arrival of every sink of the leaf nets that gained a spare flop,
# in release 1.3 and in release 1.4, at the fast and the slow corner.
.PHONY: sp_leaf_arrivals
sp_leaf_arrivals: $(SP_DIR)/final.spef
	@mkdir -p $(SP_DIR)/reports/leaf
	for corner in FF SS; do \
	  for layout in $(SP_START) $(SP_DIR)/final; do \
	    tag=$$(basename $$(dirname $$layout))_$$corner; \
	    LEAF_LAYOUT=$$layout LEAF_SDC=$(CG_SDC_STEM)func.sdc LEAF_NETS=$(SP_DIR)/placed.nets \
	      CORNERS=$$corner REPORTS_DIR=$(SP_DIR)/reports/leaf $(PNR) -exit scripts/leaf_arrivals.tcl \
	      > $(SP_DIR)/reports/leaf/$$tag.log 2>&1 || { tail -5 $(SP_DIR)/reports/leaf/$$tag.log; exit 1; }; \
	  done; \
	  python3 scripts/leaf_table.py --before $(SP_DIR)/reports/leaf/cg_$$corner.log \
	    --after $(SP_DIR)/reports/leaf/sp_$$corner.log --corner $$corner | tee $(SP_DIR)/reports/leaf_$$corner.txt; \
	done
