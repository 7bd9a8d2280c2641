# PLATFORM
export PLATFORM      = asap7
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export PLACE_SITE    = asap7sc7p5t
export SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# CORNERS
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/fakeregfile_64x64.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)

# Repair never picks the flop that has no scan twin.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# The core is 3,334 sites by 389 rows (180.04 x 105.03 um), two rows in from
# the die edge.
export DIE_AREA         = 0 0 181.116 106.110
export CORE_AREA        = 0.540 0.540 180.576 105.570
export CORE_UTILIZATION = 46
export MACRO_PLACE_HALO = 1.08 1.08
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# A hop longer than LOCKUP_DISTANCE (um) is taken to change clock branch.
export SCAN_CHAINS        = 24
export LOCKUP_CELL        = DLLx1_ASAP7_75t_L
export LOCKUP_DISTANCE    = 40
export SCAN_ENABLE_FANOUT = 32

# PLACEMENT
# Margins are in ps.
export PLACE_DENSITY      = 0.60
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
