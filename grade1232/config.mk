# Release 1.1's RTL (make eco-src) at 811.69 ps, on release 1.0's floorplan and flow.
include $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk
export GRADE_SCRIPTS := $(PROJECT_ROOT)/grade1232

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/eco/src/rtl/*.sv))
export SDC_FILE      = $(GRADE_SCRIPTS)/func.sdc

# PLACEMENT
# The crossbar's write row registers get fanout trees (write_row_tree.tcl) and spare cells join (spares.tcl) after
# global placement.
export POST_GLOBAL_PLACE_TCL = $(GRADE_SCRIPTS)/global_place.tcl

# CLOCK TREE
# The rast_ready chain is rebuilt beside its pin before the tree (cts.tcl), and the lookup read pointer is clocked
# ahead of the registers after it (cts_post.tcl).
export PRE_CTS_TCL  = $(GRADE_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(GRADE_SCRIPTS)/cts_post.tcl

# Setup is repaired 20 ps beyond the constraint. Release 1.0 lost 18.1 ps between the flow's estimate after the tree
# (+22.3 ps) and sign-off's extraction of the routed block (+4.2 ps at SS, run release-1.1).
export SETUP_SLACK_MARGIN = 20

# The stock rules do not list these hooks among the inputs of their steps.
$(FLOW_RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(GRADE_SCRIPTS)/spares.tcl $(GRADE_SCRIPTS)/write_row_tree.tcl
$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
