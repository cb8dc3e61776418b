export DESIGN_NAME     = faaborg_bin
export DESIGN_NICKNAME = faaborg_bin
export PLATFORM        = asap7

FLOW_LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT   := $(abspath $(FLOW_LEVEL_DIR)/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common
export TOP_DIR    := $(FLOW_LEVEL_DIR)

# SOURCES
export VERILOG_FILES       = $(PROJECT_ROOT)/rtl/top/faaborg_bin.sv
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/faaborg_bin/synth/faaborg_bin.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/faaborg_bin.sdc
export FLOW_SDC            = $(SDC_FILE)

# MACROS
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/bin_slice/abstract
SRAMS        = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
SRAM_LIBS    = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(SLICE_VIEWS)/bin_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/bin_slice_slow.lib
SLICE_GDS ?= $(PROJECT_ROOT)/build/bin_slice/orfs/results/asap7/bin_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/bin_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/bin_slice_fast.lib

# FLOORPLAN
# The die is derived from the slice outline and the bands around the row; the
# specification's floorplan gives the sizes. macros.tcl places every macro.
export DIE_AREA            = 0 0 436.32 233.28
export CORE_AREA           = 1.08 1.08 435.24 232.2
export SLICE_ORIGIN        = 30.24 17.28
export SLICE_CHANNEL       = 3.024
export LIST_PIN_CHANNEL    = 6.0
export PRE_FLOORPLAN_TCL   = $(COMMON_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL         = $(TOP_DIR)/tapcell.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# M6 RESERVATION
# Every third M6 track over the height of the slice row, across the die.
export M6_RESERVE_AREA = 0 17.28 436.32 172.8

# POWER GRID
export PDN_TCL      = $(TOP_DIR)/pdn.tcl
export LIST_M6_WIDTH = 0.576
export POST_PDN_TCL = $(TOP_DIR)/post_pdn.tcl

# One VDD and VSS pair of single-track M6 wires every six groups of three
# tracks in the west and east columns, over the slice row.
export M6_COLUMN_GROUPS = 6

# SCAN
# Synchronizer stages stay off the chains.
export SCAN_EXCLUDE       = *sync_stage*
export TOP_SCAN_CHAINS   := $(shell sed -n 's/.*TOP_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/common/faaborg_pkg.sv)
export SLICE_SCAN_CHAINS := $(shell sed -n 's/.*SLICE_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/common/faaborg_pkg.sv)
export SCAN_MAX_LENGTH    = 450

# PLACEMENT
export PLACE_DENSITY                 = 0.70
# The placed repair aims 10% under each slew limit: on run 039 the routed wire
# from slice 1's perf_stall pin to its first buffer, 56 um away, reached 321.7
# ps at SS against 320 ps.
export SLEW_MARGIN                   = 10
export GPL_TIMING_DRIVEN             = 1
# Buffers that the timing-driven placer keeps from its own repairs stood as
# chains of up to 20 in one spot (run 022, on list macro write masks): its
# repairs stay virtual, and the placed repair buffers the nets.
export GPL_KEEP_OVERFLOW             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_DIR)/pre_place.tcl
export BROADCAST_REGISTERS           = u_bcast.pkt_* u_bcast.second_beat*
export BROADCAST_REGISTER_AREA       = 6.3 1.08 28.8 16.2
export AXI_ADDRESS_REGISTERS         = u_axi.base_q* u_axi.fetch_address_q*
export AXI_ADDRESS_REGISTER_AREA     = 330.0 206.0 414.0 231.0
export PRE_IO_PLACEMENT_TCL          = $(TOP_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = $(TOP_DIR)/port_registers.tcl
# The chains are first stitched after the main global placement. Stitched
# after the first one, their long links across the die pulled lightly
# connected setup registers to the east edge (run 057), and the tree builder
# then moved the stage gates to the middle of their registers' span.
export POST_GLOBAL_PLACE_TCL         = $(TOP_DIR)/scan_stitch.tcl
export PORT_REGISTER_PORTS           = axi_* prim_ready
export PORT_REGISTER_REACH           = 8.0
export POST_DETAIL_PLACE_TCL         = $(TOP_DIR)/post_place.tcl
# Each list mask net takes one strong buffer beside its macro pins, and a net
# that a weak slice output drives takes a buffer beside the slice's pin
# (post_place.tcl).
export LIST_MASK_BUFFER              = BUFx16f_ASAP7_75t_L
export SLICE_OUTPUT_BUFFER           = BUFx6f_ASAP7_75t_L
export SLICE_OUTPUT_SLEW             = 240
export AXI_PIN_SPAN                  = 100.0
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree aims at 70 ps at the registers at SS, as the slice's does, in place
# of the libraries' 37.5 ps. It then has half the buffers, and the top's own
# clock power at the workload falls by about 1.6 mW.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 70
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
# The chains are stitched again after the tree, leaf by leaf. Leaving a clock
# gate's subtree costs as much as this many um of walk.
export SCAN_GATE_PENALTY      = 20
# Each part of the walk goes to the chain whose scan ports lie nearest its ends.
export SCAN_PARTS_TO_PORTS    = 1
export LIST_MACRO_CLOCK_LEAD  = 50
export LIST_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_R
# Sign-off's extraction read setup 25 ps worse than the flow's on run 018, and
# no repair follows global route: the tree's repair aims 40 ps above zero.
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
# Input ports read hold up to 13 ps worse at sign-off than in the flow (run
# 028): the post-route hold step aims this much further on their paths.
export PORT_HOLD_MARGIN       = 25
export SKIP_REPORT_METRICS    = 1

# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_DIR)/pre_grt.tcl
export GRT_RELIEF_AREA         =
export GRT_RELIEF_ADJUSTMENT   = 0.5
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/post_grt.tcl

# DETAILED ROUTE
# The router reached its last ten markers 21 minutes into run 037 and spent
# another twenty on them without a change, so its call ends after 30 minutes.
# The post-route step then routes the nets that the markers name again.
export DETAILED_ROUTE_ARGS     = -droute_time_limit 1800 -drc_report_iter_step 5 -verbose 1

# POST-ROUTE ECO
# On the routed database, before the fill cells: scan and data inputs that
# miss hold get buffers, slew and capacitance are repaired, and the touched
# nets are routed again.
export PRE_FILLCELL_TCL        = $(TOP_DIR)/post_route.tcl
export HOLD_ECO_MARGIN         = 5
export HOLD_ECO_STEP           = 10
export HOLD_ECO_REACH          = 10.0
export HOLD_ECO_BUFFER         = BUFx2_ASAP7_75t_R
# Then setup, hold, slew and capacitance are repaired on extracted wires in
# rounds that route the changed nets again, within one time limit in seconds.
export ROUTED_REPAIR_ROUNDS      = 3
export ROUTED_SETUP_MARGIN       = 5
export ROUTED_HOLD_MARGIN        = 5
export ROUTED_REPAIR_ROUTE_LIMIT = 2400

# FINISH
# Sign-off's extraction reads about 25 ps worse than the flow's, so the
# threshold swap aims above that.
export PRE_FINAL_REPORT_TCL    = $(TOP_DIR)/pre_final_report.tcl
export ECO_SETUP_MARGIN        = 40
export ECO_HOLD_MARGIN         = 5
# Then hold buffers come out of paths that miss setup, and endpoints under
# this much hold get buffers, each where the other check allows.
export ECO_LAST_MARGIN         = 5
# Last, SLVT cells return to LVT where setup through them keeps this margin at
# both corners and no hold path loses anything under the hold margin. With the
# reserved M6 tracks filled, top paths read up to 52.4 ps slower than the flow
# on run 052, and the sign-off's extraction read hold up to 7.5 ps lower.
export RECOVER_SETUP_MARGIN    = 55
export RECOVER_HOLD_MARGIN     = 8
