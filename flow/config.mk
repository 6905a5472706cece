# Dalby-SPC flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_INPUTS ?= $(FLOW_BUILD)/inputs

export DESIGN_NAME = dalby_spc
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/ihp-sg13g2
export WORK_HOME ?= $(FLOW_BUILD)
export NUM_CORES = 8

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(FLOW_INPUTS)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_INPUTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8620
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
# Keep every flip-flop at the RTL's width and encoding, so that sign-off can
# pair each RTL register with the netlist's
export SYNTH_CANONICALIZE_TCL = $(FLOW_INPUTS)/flow/synth_registers.tcl

# Blackbox every Liberty cell in the slang front end, the SRAM and the
# clock-gate cell among them, which the RTL instantiates by name
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Floorplan
# The outline is frozen at RTL freeze: 56% utilization at 1.4:1 for the
# frozen netlist, with a 10 um margin. The die and core are fixed here, so
# that a netlist change cannot move them. The OUTLINE_* targets are what the
# floorplan and utilization checks hold the netlist to.
export DIE_AREA = 0 0 2207.36 1581.14
export CORE_AREA = 10 10 2197.36 1571.14
export OUTLINE_UTILIZATION = 56
export OUTLINE_ASPECT_RATIO = 0.7143
export OUTLINE_MARGIN = 10
# This ORFS lists REMOVE_ABC_BUFFERS as deprecated, but it still strips
# ABC's buffers at the floorplan. Its replacement, timing repair in the
# floorplan stage, would size a netlist whose timing has no placement yet.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_INPUTS)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_INPUTS)/flow/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_INPUTS)/flow/tapcell.tcl
export PDN_TCL = $(FLOW_INPUTS)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_INPUTS)/flow/post_global_place.tcl

# Clock tree
# The kit's Liberty allows a fanout of 8, and that binds the tree's leaves.
# The tree's own timing repair is skipped, because the port budgets follow
# the built tree: the POST_CTS hook reads the constraints again and repairs.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_INPUTS)/flow/post_cts.tcl
export DALBY_FLOW_SDC = $(FLOW_INPUTS)/flow.sdc
export HOLD_SLACK_MARGIN = 0.03

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair on the routed block, on extracted wires
# Antennas are repaired in the same hook at the end of each repair round,
# so the flow's own antenna repair is skipped at both routing stages.
export POST_DETAIL_ROUTE_TCL = $(FLOW_INPUTS)/flow/post_route_eco.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Setup margin by stage, from the technology set-up
ifneq ($(filter do-3_% 3_%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = $(PLACE_SETUP_MARGIN)
endif
ifneq ($(filter do-4_% 4_%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = $(CTS_SETUP_MARGIN)
endif
ifneq ($(filter do-5_1% 5_1%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = $(GRT_SETUP_MARGIN)
endif

# Rebuild a stage when one of its own hooks changes
# The run-time platform's files count too. Its settings reach every stage,
# its track and layer-capacity scripts the floorplan, and its RC the first
# stage that estimates wires. flow/platform.tcl rewrites a file only when its
# text changes.
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL) $(PLATFORM_DIR)/config.mk
$(RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/fastroute.tcl
$(RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL)
$(RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_INPUTS)/flow/scan_stitch.tcl $(FLOW_INPUTS)/flow/clock_root.tcl $(PLATFORM_DIR)/setRC.tcl
$(RESULTS)/4_1_cts.odb: $(POST_CTS_TCL) $(FLOW_INPUTS)/flow/clock_root.tcl $(FLOW_INPUTS)/flow/clock_leaves.tcl
$(RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
$(RESULTS)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)

# Run one of the project's scripts in the flow's environment
.PHONY: project-command
project-command:
	$(PROJECT_COMMAND)
