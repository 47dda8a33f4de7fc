# ORFS design configuration for vreden_cpr on ASAP7

CPR_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CPR_ROOT := $(patsubst %/,%,$(dir $(CPR_FLOW_DIR)))
export CPR_FLOW_DIR
export CPR_TCL_DIR = $(CPR_FLOW_DIR)/tcl
export CPR_CONSTRAINTS_DIR = $(CPR_FLOW_DIR)/constraints

export DESIGN_NAME = vreden_cpr
export DESIGN_NICKNAME = cpr
export PLATFORM = asap7

# Design sources
CPR_RTL_DIR ?= $(CPR_ROOT)/rtl
export VERILOG_FILES = $(filter %_pkg.sv,$(wildcard $(CPR_RTL_DIR)/*.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(CPR_RTL_DIR)/*.sv)))

# Release 1.1 takes its sources from its own design file and keeps the
# outline frozen with release 1.0's RTL
ifeq ($(CPR_RELEASE),1.1)
export VERILOG_FILES = $(addprefix $(CPR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPR_ROOT)/design_acq.json))
export CPR_CORE_SIZE = 214.272 107.460
endif

# Release 1.2 is resynthesized from its design file for the equivalence proof
# of its functional ECO, and for the whole flow if the ECO cannot close
ifeq ($(CPR_RELEASE),1.2)
export VERILOG_FILES = $(addprefix $(CPR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPR_ROOT)/design_track.json))
export CPR_CORE_SIZE = 214.272 107.460
endif
# Release 1.3 is release 1.1 with its port-level defects mended, built
# through the whole flow from its design file at the same outline
ifeq ($(CPR_RELEASE),1.3)
export VERILOG_FILES = $(addprefix $(CPR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPR_ROOT)/design_fix.json))
export CPR_CORE_SIZE = 214.272 107.460
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CPR_CONSTRAINTS_DIR)/flow.sdc
export CPR_SDC = $(SDC_FILE)

# Delay-line register file, a black box from its LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
export CPR_UTILIZATION = 54
export CPR_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(CPR_TCL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(CPR_TCL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(CPR_TCL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CPR_TCL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.35 1.35
export MACRO_ROWS_HALO_X = 1.35
export MACRO_ROWS_HALO_Y = 1.35
export PDN_TCL = $(CPR_TCL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CPR_TCL_DIR)/global_place_after.tcl
export CPR_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(CPR_TCL_DIR)/detail_place_after.tcl

# Clock tree
export PRE_CTS_TCL = $(CPR_TCL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(CPR_TCL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(CPR_TCL_DIR)/layer_rc.tcl
