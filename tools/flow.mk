FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
THREADS ?= 8

include $(PROJECT_DIR)/tools/hooks.mk

ORFS_WORK := $(PROJECT_DIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/txeq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_DIR)/config.mk \
       WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
       PROJECT_DIR=$(PROJECT_DIR)
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# each stage starts from the database that the last one saved, so a stage can be redone alone.
define restore
	@mkdir -p $(ORFS_RESULTS) $(BUILD)/logs $(BUILD)/reports
	@cp $(BUILD)/$(1).odb $(ORFS_RESULTS)/$(2).odb
	@cp $(BUILD)/$(1).sdc $(ORFS_RESULTS)/$(2).sdc
endef

define save
	@cp $(ORFS_RESULTS)/$(2).odb $(BUILD)/$(1).odb
	@cp $(ORFS_RESULTS)/$(2).sdc $(BUILD)/$(1).sdc
	@printf 'read_db %s\nwrite_def %s\n' $(BUILD)/$(1).odb $(BUILD)/$(1).def > $(BUILD)/logs/$(1)_def.tcl
	@$(LAYPNR) -exit $(BUILD)/logs/$(1)_def.tcl > $(BUILD)/logs/$(1)_def.log 2>&1
endef

define run_synth
	@mkdir -p $(BUILD)/logs $(ORFS_RESULTS)
	@SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	SYNTH_KEEP_CONSTANT_REGISTERS="$(call orfs_value,SYNTH_KEEP_CONSTANT_REGISTERS)" \
	SYNTH_DRAWS="$(call orfs_value,SYNTH_DRAWS)" \
	SYNTH_GOAL="$(call orfs_value,SYNTH_GOAL)" \
	$(GATESYN) tools/synth.tcl $(TOP) $(BUILD)/synth.v $(CONSTRAINTS_DIR)/txeq_flow.sdc $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^worst slack" $(BUILD)/logs/synth.log
	@cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	@echo 'source $(PROJECT_DIR)/$(CONSTRAINTS_DIR)/txeq_flow.sdc' > $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth > $(BUILD)/logs/synth_odb.log 2>&1 || { tail -20 $(BUILD)/logs/synth_odb.log; exit 1; }
	$(call save,synth,1_synth)
endef

define run_floorplan
	$(call restore,synth,1_synth)
	@$(ORFS) do-floorplan > $(BUILD)/logs/floorplan.log 2>&1 || { tail -30 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(BUILD)/logs/floorplan.log $(ORFS_WORK)/logs/asap7/txeq/base/2_1_floorplan.log | sort -u
	$(call save,floorplan,2_floorplan)
endef

define run_place
	$(call restore,floorplan,2_floorplan)
	@$(ORFS) do-place > $(BUILD)/logs/place.log 2>&1 || { tail -30 $(BUILD)/logs/place.log; exit 1; }
	@grep -h "^scan:" $(BUILD)/logs/place.log
	$(call save,place,3_place)
	@printf 'read_db %s\nsource $(call flow_script,report_density.tcl)\n' $(BUILD)/place.odb > $(BUILD)/logs/place_density.tcl
	@$(LAYPNR) -exit $(BUILD)/logs/place_density.tcl > $(BUILD)/reports/place_density.txt 2>&1
	@grep "^density:" $(BUILD)/reports/place_density.txt
endef

define run_cts
	$(call restore,place,3_place)
	@$(ORFS) do-cts > $(BUILD)/logs/cts.log 2>&1 || { tail -30 $(BUILD)/logs/cts.log; exit 1; }
	@grep -h "^cts:\|^timing:\|^ports:" $(BUILD)/logs/cts.log
	$(call save,cts,4_cts)
endef

define run_grt
	$(call restore,cts,4_cts)
	@$(ORFS) do-5_1_grt > $(BUILD)/logs/grt.log 2>&1 || { tail -30 $(BUILD)/logs/grt.log; exit 1; }
	@grep -h "^timing:\|^ports:\|overflow" $(BUILD)/logs/grt.log
	@cp $(ORFS_WORK)/reports/asap7/txeq/base/congestion.rpt $(BUILD)/reports/grt_congestion.rpt 2>/dev/null || true
	$(call save,grt,5_1_grt)
endef

# detailed routing, its antenna repair and the filler cells
define run_route
	$(call restore,grt,5_1_grt)
	@$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/logs/route.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/route.log; exit 1; }
	@grep -h "violations\|antenna" $(BUILD)/logs/route.log | tail -5
	@cp $(ORFS_WORK)/reports/asap7/txeq/base/5_route_drc.rpt $(BUILD)/reports/route_drc.rpt
	$(call save,route,5_route)
endef

# the routed database timed in every mode on extracted wires, and repaired there if a check fails
define run_eco
	@mkdir -p $(BUILD)/logs
	@TXEQ_ECO_IN=$(BUILD)/route.odb TXEQ_ECO_OUT=$(BUILD)/eco.odb TXEQ_FLOW_DIR=$(PROJECT_DIR)/flow \
	TXEQ_CONSTRAINTS=$(PROJECT_DIR)/$(CONSTRAINTS_DIR) CORNERS="slow fast" \
	SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" THREADS=$(THREADS) \
	$(LAYPNR) -exit $(call flow_script,eco.tcl) > $(BUILD)/logs/eco.log 2>&1 || { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	@grep -h "^eco:\|^timing:" $(BUILD)/logs/eco.log
	@cp $(BUILD)/route.sdc $(BUILD)/eco.sdc
	@printf 'read_db %s\nwrite_def %s\n' $(BUILD)/eco.odb $(BUILD)/eco.def > $(BUILD)/logs/eco_def.tcl
	@$(LAYPNR) -exit $(BUILD)/logs/eco_def.tcl > $(BUILD)/logs/eco_def.log 2>&1
endef

define run_final
	$(call restore,eco,5_route)
	@$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(BUILD)/logs/final.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/final.log; exit 1; }
	@grep -h "^timing:\|^ports:\|Worstcase voltage\|Average IR drop\|Worstcase IR drop\|^Design area" $(BUILD)/logs/final.log
	@cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	@cp $(ORFS_RESULTS)/6_final.spef $(BUILD)/final.spef
	$(call save,final,6_final)
endef

# the macros' layouts are empty stubs in the kit, so GDS_ALLOW_EMPTY lets the merge pass them
define run_gds
	$(call restore,final,6_final)
	@cp $(BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	@$(ORFS) do-gds > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }
	@cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
endef

# the placed-design check and the picture use OpenROAD on the DEF, since it can't read laypnr's database
define run_check
	@PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" DEF=$(1) CONFIG=$(FLOW_DIR)/config.mk \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
endef

define run_image
	@PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) \
	$(OPENROAD) -no_splash -gui -exit $(if $(3),$(3),scripts/layout_image.tcl) > $(BUILD)/logs/image.log 2>&1
endef

TOOL_VERSIONS = $$($(GATESYN) --version; $(LAYPNR) -version)

