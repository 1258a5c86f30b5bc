# FLOW_DIR is the configuration's settings folder. A script resolves to the configuration's own copy
# where that folder holds one, else to the shared one in flow/.
flow_script = $(firstword $(wildcard $(FLOW_DIR)/$(1)) flow/$(1))

# floorplan.tcl, scan.tcl, cts.tcl, global_route.tcl and final_report.tcl each serve two hook points
# and tell them apart by the state of the design
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/$(call flow_script,floorplan.tcl)
export FOOTPRINT_TCL = $(PROJECT_DIR)/$(call flow_script,floorplan.tcl)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/$(call flow_script,scan.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/$(call flow_script,scan.tcl)
export PRE_CTS_TCL = $(PROJECT_DIR)/$(call flow_script,cts.tcl)
export POST_CTS_TCL = $(PROJECT_DIR)/$(call flow_script,cts.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(call flow_script,global_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/$(call flow_script,global_route.tcl)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/$(call flow_script,final_report.tcl)
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/$(call flow_script,final_report.tcl)
# the scripts that the hooks source (modes.tcl, report_port_skew.tcl, pin_plan.tcl) are shared
export TXEQ_FLOW_DIR = $(PROJECT_DIR)/flow
export TXEQ_CONSTRAINTS = $(PROJECT_DIR)/$(CONSTRAINTS_DIR)
