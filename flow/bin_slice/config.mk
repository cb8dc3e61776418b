export DESIGN_NAME     = bin_slice
export DESIGN_NICKNAME = bin_slice
export PLATFORM        = asap7

FLOW_LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT   := $(abspath $(FLOW_LEVEL_DIR)/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common

# SOURCES
export VERILOG_FILES       = $(PROJECT_ROOT)/rtl/common/faaborg_pkg.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/bin_slice/synth/bin_slice.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/bin_slice.sdc
export FLOW_SDC            = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export DIE_AREA           = 0 0 45.36 155.52
export CORE_AREA          = 1.08 1.08 44.28 154.44
export PRE_FLOORPLAN_TCL  = $(COMMON_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# POWER GRID
export PDN_TCL                = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_LEVEL_DIR)/post_pdn.tcl
export M6_SUPPLY_GROUPS       = 42
export M6_SUPPLY_PINS         = 1

# PLACEMENT
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS                  := $(shell sed -n 's/.*SLICE_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/common/faaborg_pkg.sv)
export SCAN_MAX_LENGTH               = 450
export PRE_IO_PLACEMENT_TCL          = $(FLOW_LEVEL_DIR)/pins.tcl
export DONT_BUFFER_PORTS             = 1
export PRE_GLOBAL_PLACE_TCL          = $(COMMON_DIR)/port_buffers.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
# The tree aims at 70 ps at the registers at SS, about 46 ps at TT against the
# 60 ps clock slew limit. Against the libraries' own 37.5 ps it has 170 buffers
# fewer and takes 10% less power, most of it in the ungated part of the tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 70
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
# The chains are stitched again after the tree, leaf by leaf. Leaving a clock
# gate's subtree costs as much as this many um of walk.
export SCAN_GATE_PENALTY      = 20
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
