# Oshogbo-RTM flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR
RTM_ROOT ?= $(abspath $(FLOW_DIR)/..)
RTM_RTL_DIR ?= $(RTM_ROOT)/rtl
RTM_SYMBOLS_PER_CYCLE ?= 6
export RTM_ROOT

export DESIGN_NAME = oshogbo_rtm
export DESIGN_NICKNAME = oshogbo_rtm
export PLATFORM = asap7

# Fakeregfile views
# The platform ships only a typical Liberty view of each register file, so
# both corners read that view and the SDC derates it by 10%.
RTM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
RTM_MACRO_LEFS = $(foreach macro,$(RTM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
RTM_MACRO_LIBS = $(foreach macro,$(RTM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(RTM_MACRO_LEFS)
export ADDITIONAL_LIBS = $(RTM_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTM_RTL_DIR)/rtm_pkg.sv $(filter-out %/rtm_pkg.sv,$(sort $(wildcard $(RTM_RTL_DIR)/*.sv)))
export VERILOG_DEFINES = -D RTM_SYMBOLS_PER_CYCLE=$(RTM_SYMBOLS_PER_CYCLE)
export SYNTH_BLACKBOXES = $(RTM_MACROS)
export SDC_FILE = $(FLOW_DIR)/oshogbo_rtm.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_MAP_FILE = $(FLOW_DIR)/scan_flops.v
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941.1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl

# Raise the loop limit because gf_alpha_power steps up to 1,022 times per call
export SYNTH_SLANG_ARGS = --unroll-limit=10000000

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RTM_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RTM_MACRO_LIBS)

# Floorplan
export RTM_UTILIZATION = 48
export RTM_ASPECT_RATIO = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock trees
# The tree is built and repaired in the hooks. SDC_FILE is unset by the time
# the post-tree hook runs, so the constraints go under a name of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RTM_SDC_FILE = $(FLOW_DIR)/oshogbo_rtm.sdc

# Repair after the tree and at global routing
# Sign-off reads hold inside the block 4 to 6 ps worse than the flow, so
# hold is repaired to 10 ps. Setup is repaired to 40 ps, because the second
# routed block read 42 ps worse than its global route on the same root-count
# endpoints.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
