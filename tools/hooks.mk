# floorplan.tcl, scan.tcl, cts.tcl, global_route.tcl and final_report.tcl each serve two hook points
# and tell them apart by the state of the design
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/scan.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/$(FLOW_DIR)/final_report.tcl
export TXEQ_FLOW_DIR = $(PROJECT_DIR)/$(FLOW_DIR)
export TXEQ_CONSTRAINTS = $(PROJECT_DIR)/$(CONSTRAINTS_DIR)
