# Targets, from the project root:
#   make synth          build/synth/uoq.v from RTL_FILES at WINDOW_DEPTH under SYNTH_SDC, reports beside it
#   make equiv          that netlist against the RTL
#   make equiv-layout   LAYOUT_NETLIST, chains stitched, against the RTL with scan_en low and scan_out left out
# Each fails unless its tool exits with 0.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# SYNTHESIS
WINDOW_DEPTH ?= $(shell sed -n 's/.*parameter WINDOW_DEPTH = \([0-9]*\).*/\1/p' rtl/uoq.v)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC ?= constraints/uoq_func.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/uoq.v
SYNTH_CMD = $(SYNTH) --no-guess tools/synth.tcl

# Synthesis and both references read a copy of the RTL taken when synthesis starts, so an edit during a run
# cannot part the netlist from its reference.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: synth equiv equiv-layout FORCE

synth: $(SYNTH_NETLIST)

# The depth is kept in a file so that a new value on the command line rebuilds the netlist.
$(SYNTH_DIR)/window_depth: FORCE
	@mkdir -p $(@D)
	@echo $(WINDOW_DEPTH) | cmp -s - $@ || echo $(WINDOW_DEPTH) > $@

$(SYNTH_NETLIST): $(call stamp,tools/synth.tcl tools/libraries.tcl $(SYNTH_DIR)/window_depth $(RTL_FILES) \
                  $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(dir $(SYNTH_SDC))*.sdc $(dir $(SYNTH_SDC))*.tcl)))
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_CMD) $@ $(WINDOW_DEPTH) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/log.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The checker refuses paths through the build link, so it works in the real folder behind it.
EQUIV_DIR ?= $(shell readlink -f build)/eq
LAYOUT_NETLIST ?= build/pnr/uoq.v

equiv: $(SYNTH_NETLIST)
	tclsh tools/equiv.tcl $(EQUIV_DIR)/synth $(SYNTH_DIR)/uoq_ref.v $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	cd $(EQUIV_DIR)/synth && $(EQUIV) --config job.yaml > run.txt 2>&1 || { tail -5 run.txt; exit 1; }
	@tail -1 $(EQUIV_DIR)/synth/run.txt

$(SYNTH_DIR)/uoq_ref_layout.v: tools/reference.tcl tools/libraries.tcl $(SYNTH_NETLIST)
	$(SYNTH) --no-guess tools/reference.tcl $@ $(WINDOW_DEPTH) $(SYNTH_RTL)

equiv-layout: $(SYNTH_DIR)/uoq_ref_layout.v $(LAYOUT_NETLIST)
	tclsh tools/equiv.tcl $(EQUIV_DIR)/layout $(SYNTH_DIR)/uoq_ref_layout.v $(LAYOUT_NETLIST) $(SYNTH_DIR)/stages scan
	cd $(EQUIV_DIR)/layout && $(EQUIV) --config job.yaml > run.txt 2>&1 || { tail -5 run.txt; exit 1; }
	@tail -1 $(EQUIV_DIR)/layout/run.txt

# HOLD ECO
# The router's hold repair pads only the ends that miss the margin, and
# shrinks no start cell to make room, since either would spread the ECO.
export HOLD_REPAIR_ARGS = -hold_missed_only -skip_size_down

# CLOCK TREE
# The skew bound is an option of this router's tree builder only; the flow
# takes the value from CTS_MAX_SKEW in its settings. The tree builder times
# the data paths and spends skew on them; CTS_DATA_PATHS=0 on the command
# line builds the tree on the clock alone, for trials (README.rst, Clock
# tree at 900 MHz). The released layouts keep the default.
CTS_DATA_PATHS ?= 1
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)$(if $(filter 0,$(CTS_DATA_PATHS)), -no_timing)
