export LLE_ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LLE_FLOW = $(LLE_ROOT)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = lle_top
export DESIGN_NICKNAME = lle

export VERILOG_FILES = $(addprefix $(LLE_ROOT)/, \
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(LLE_ROOT)/design.json'))['files']))"))

export SDC_FILE = $(LLE_ROOT)/constraints/lle_func.sdc
export LLE_FUNC_SDC = $(LLE_ROOT)/constraints/lle_func.sdc
export LLE_SHIFT_SDC = $(LLE_ROOT)/constraints/lle_shift.sdc

# The flow's SDC leaves scan_en free, so that shift paths get hold repair.
export LLE_SCAN_EN_FREE = 1

# MACROS
LLE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(LLE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LLE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, and every later stage repairs at both.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT
export LAYER_PARASITICS_FILE = $(LLE_FLOW)/parasitics.tcl

# SYNTHESIS
# DONT_USE_CELLS is given on make's command line by flow.mk, since the platform overwrites it.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export POST_SYNTH_TCL = $(LLE_FLOW)/synthesis.tcl

# FLOORPLAN
# The outline comes from the first synthesis of the real RTL by 'make outline': 9,148 um2 of cells
# after the scan swap and 14,511 um2 of macros at 52%.
export LLE_DIE_WIDTH = 175.986
export LLE_DIE_HEIGHT = 264.060
export LLE_CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(LLE_DIE_WIDTH) $(LLE_DIE_HEIGHT)
export CORE_AREA = $(LLE_CORE_MARGIN) $(LLE_CORE_MARGIN) \
  $(shell echo "$(LLE_DIE_WIDTH) - $(LLE_CORE_MARGIN)" | bc) $(shell echo "$(LLE_DIE_HEIGHT) - $(LLE_CORE_MARGIN)" | bc)
export POST_FLOORPLAN_TCL = $(LLE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LLE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LLE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LLE_FLOW)/power_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LLE_FLOW)/placement.tcl
export PRE_RESIZE_TCL = $(LLE_FLOW)/resize.tcl

# CLOCK TREE
# SLVT BUFx12f buffers keep insertion under 350 ps, and balanced levels bring the registers
# behind clock gates level with the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LLE_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(LLE_FLOW)/clock.tcl

# The first pass lost 44.6 ps of setup and 9 ps of hold between global route and sign-off, so the
# tree and global-route repairs aim 55 ps and 15 ps beyond zero.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 55

# In run fourth_pass the global-route estimate gave a 101 um scan hop 281 ps of slew and sign-off
# 337 ps, over Liberty's 320. repair_design at placement keeps 20% clear, and flow/route.tcl
# raises the slew margin to 30% for the repair after global route.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LLE_FLOW)/route.tcl

export SKIP_REPORT_METRICS = 1
