# ECO 1 on release 1.1's routed database: the patched copy's synthesized netlist, its functional
# patch against release 1.1's final netlist, and the ECO stage that places and routes that patch.
# Release 1.1's database and netlist are hashed but are no prerequisites, so that no ECO target ever
# rebuilds a stage of the release. They must be built first (make CONFIGURATION=txeq final).
ECO_PATCH := $(CONFIG_DIR)/patch/patch.json

.PHONY: synth patch
synth: $(SYNTH_NETLIST)
patch: $(ECO_PATCH)

$(CONFIG_DIR)/synth.inputs: sources $(DESIGN_JSON) $(PATCHES) $(wildcard rtl/*.sv) $(CONSTRAINTS) tools/synth.tcl \
                            tools/eco_synth.mk $(FLOW_DIR)/config.mk FORCE
	$(call hash_inputs,$(RTL_FILES))

$(SYNTH_NETLIST): $(CONFIG_DIR)/synth.inputs
	$(call run_eco_synth,$(CONFIG_DIR),$(RTL_FILES))

# the functional patch: new cells, reused nets and reconnected pins
$(CONFIG_DIR)/patch/patch.inputs: $(SYNTH_NETLIST) flow/eco_netlist.py FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_START)/final.v || { echo "$(ECO_START)/final.v is missing, build release 1.1 first"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_START)/final.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

$(ECO_PATCH): $(CONFIG_DIR)/patch/patch.inputs
	@python3 flow/eco_netlist.py --start $(ECO_START)/final.v --reference $(SYNTH_NETLIST) \
	  --liberty $(call orfs_value,SLOW_LIB_FILES) --out $(CONFIG_DIR)/patch/eco1 > $(CONFIG_DIR)/patch/patch.log 2>&1 \
	  || { tail -20 $(CONFIG_DIR)/patch/patch.log; exit 1; }
	@grep -h "cells added\|nets reused\|endpoints" $(CONFIG_DIR)/patch/patch.log
	@cp $(CONFIG_DIR)/patch/eco1/eco1_patch.json $@

# the ECO stage on a copy of release 1.1's final database
$(BUILD)/layout.inputs: $(ECO_PATCH) flow/eco1.tcl flow/eco1_patch.py flow/modes.tcl $(CONSTRAINTS) \
                        $(FLOW_DIR)/config.mk tools/eco.mk FORCE
	@test -f $(ECO_START)/final.odb || { echo "$(ECO_START)/final.odb is missing, build release 1.1 first"; exit 1; }
	$(call hash_inputs,$(ECO_START)/final.odb)

$(BUILD)/final.odb: $(BUILD)/layout.inputs
	@mkdir -p $(BUILD)/logs
	@TXEQ_ECO1_START=$(ECO_START)/final.odb TXEQ_ECO1_PATCH=$(ECO_PATCH) TXEQ_ECO1_OUT=$(BUILD) \
	TXEQ_FLOW_DIR=$(PROJECT_DIR)/flow TXEQ_CONSTRAINTS=$(PROJECT_DIR)/$(CONSTRAINTS_DIR) CORNERS="slow fast" \
	SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" THREADS=$(THREADS) \
	$(LAYPNR) -exit flow/eco1.tcl > $(BUILD)/logs/eco1.log 2>&1 \
	  || { grep -h "^eco1:" $(BUILD)/logs/eco1.log; tail -5 $(BUILD)/logs/eco1.log; exit 1; }
	@grep -h "^eco1:" $(BUILD)/logs/eco1.log
	@cp $(ECO_START)/final.sdc $(BUILD)/final.sdc

# The GDS merge runs in a flow variant of its own (eco1). The macros' layouts are empty stubs in the
# kit, so GDS_ALLOW_EMPTY lets the merge pass them.
ECO_ORFS_WORK := $(PROJECT_DIR)/$(BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/txeq/eco1
ECO_ORFS_LOGS := $(ECO_ORFS_WORK)/logs/asap7/txeq/eco1
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_DIR)/config.mk \
           WORK_HOME=$(ECO_ORFS_WORK) FLOW_VARIANT=eco1 NUM_CORES=$(THREADS) \
           OPENROAD_EXE=$(shell command -v $(LAYPNR)) PROJECT_DIR=$(PROJECT_DIR)

$(BUILD)/gds.inputs: $(BUILD)/final.odb $(FLOW_DIR)/config.mk tools/eco.mk FORCE
	$(hash_inputs)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS_LOGS) $(BUILD)/logs
	@cp $(BUILD)/final.odb $(ECO_ORFS_RESULTS)/6_final.odb
	@cp $(BUILD)/final.sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	@cp $(BUILD)/final.def $(ECO_ORFS_RESULTS)/6_final.def
	@$(ECO_ORFS) do-gds > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }
	@cp $(ECO_ORFS_RESULTS)/6_final.gds $@
