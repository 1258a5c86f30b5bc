# floorplan.tcl, scan.tcl and cts.tcl each serve two hook points and tell them apart by the state of
# the design
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export TXEQ_FLOW_SDC = $(PROJECT_DIR)/constraints/txeq_flow.sdc
