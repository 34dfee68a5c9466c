export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow

export DESIGN_NAME = brm_slice
export PLATFORM    = asap7

# SYNTHESIS
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# Synthesis maps at the slow corner. The first flavour gives the flops and
# clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock FAx1/HAxp5 adder map gives slow multipliers, so adders are left
# to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Register arrays are mapped to flops word by word as soon as they are read,
# so that each flop keeps its RTL name (flow/synth_memories.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memories.tcl

# MACROS
# The macro models stay out of synthesis, which sees the Liberty views as
# black boxes.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macros have one view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CONSTRAINTS
# scan_en and test_mode stay free in the flow, so that shift paths and the
# reset bypass get hold repair.
export FREE_SCAN_CONTROLS = 1

# FLOORPLAN
# floorplan.tcl swaps in the scan flops and derives the outline from that
# netlist. Once the outline is frozen, FLOORPLAN_ROWS holds its row count.
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ROWS       ?= 444
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 1.08 1.08
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect.tcl

# CLOCK TREE
# cts.tcl and cts_post.tcl build the tree around the macros and link groups.
# Timing is repaired in cts_post.tcl, once the constraints have been read
# again against the built tree, so the step's own repair is skipped.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export TREE_SDC_FILE          = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired 10 ps beyond the constraint everywhere, and 20 ps at the
# SRAM inputs (cts_post.tcl). With 10 ps everywhere, run signoff-t2 kept every
# endpoint above +0.09 ps after extraction, the least at the bank write data.
# A flat 20 ps (full-r1) put a buffer on nearly every scan path.
export HOLD_SLACK_MARGIN = 10

# Slew is repaired 20% inside Liberty's limit: in run signoff-t2 a BUFx24
# driving 83 scan enable pins across the solver read 0.33 to 0.35 ns after
# extraction, against 0.32 ns.
export SLEW_MARGIN = 20

# ROUTING
# fanout_report.tcl lists the high-fanout nets on the global-route parasitics
# and stops the flow on one near its slew limit.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fanout_report.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_post.tcl

# The stock rules do not list these hooks among the inputs of their steps.
FLOW_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(FLOW_RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/scan_replace.tcl
$(FLOW_RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/fanout_tree.tcl
$(FLOW_RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(FLOW_RESULTS_DIR)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
