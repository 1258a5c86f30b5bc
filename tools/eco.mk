ECO1_LAYOUT := build/eco1/layout
ECO1_PATCH := build/eco1/netlist/patch.json
ECO1_START := $(BUILD)/final.odb
ECO1_VIEWS_DIR := $(ECO1_LAYOUT)/views
ECO1_MODELS := $(foreach mode,$(MODE_NAMES),$(CORNER_NAMES:%=$(ECO1_VIEWS_DIR)/txeq_$(mode)_%.lib))
ECO1_VIEWS := $(ECO1_VIEWS_DIR)/txeq.gds $(ECO1_VIEWS_DIR)/txeq.lef $(ECO1_VIEWS_DIR)/txeq.v \
              $(ECO1_VIEWS_DIR)/txeq.spef $(MODE_NAMES:%=$(ECO1_VIEWS_DIR)/txeq_%.sdc) $(ECO1_MODELS)

# the GDS merge runs in a work folder and flow variant of its own, so release 1.1's stays as it is
ECO1_ORFS_WORK := $(PROJECT_DIR)/$(ECO1_LAYOUT)/orfs
ECO1_ORFS_RESULTS := $(ECO1_ORFS_WORK)/results/asap7/txeq/eco1
ECO1_ORFS_LOGS := $(ECO1_ORFS_WORK)/logs/asap7/txeq/eco1
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
            WORK_HOME=$(ECO1_ORFS_WORK) FLOW_VARIANT=eco1 NUM_CORES=$(THREADS) \
            OPENROAD_EXE=$(shell command -v $(LAYPNR)) PROJECT_DIR=$(PROJECT_DIR)

.PHONY: eco1-layout eco1-gds eco1-views
eco1-layout: $(ECO1_LAYOUT)/final.odb
eco1-gds: $(ECO1_LAYOUT)/final.gds
eco1-views: $(ECO1_VIEWS)

# the hashes of the Makefile's hash_inputs, with extra files that are inputs but no prerequisites
define eco1_hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(1); echo "$(TOOL_VERSIONS) $(THREADS) $(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Release 1.1's final database is hashed but is no prerequisite, so that no ECO target ever rebuilds
# a stage of the release. It must be built first.
$(ECO1_LAYOUT)/layout.inputs: $(ECO1_PATCH) flow/eco1.tcl flow/eco1_patch.py flow/modes.tcl \
                              $(wildcard constraints/*.sdc) flow/config.mk tools/eco.mk FORCE
	@test -f $(ECO1_START) || { echo "$(ECO1_START) is missing, build release 1.1 first (make final)"; exit 1; }
	$(call eco1_hash_inputs,$(ECO1_START))
$(ECO1_LAYOUT)/gds.inputs: $(ECO1_LAYOUT)/final.odb flow/config.mk tools/eco.mk FORCE
	$(call eco1_hash_inputs)

$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT)/layout.inputs
	@mkdir -p $(ECO1_LAYOUT)/logs
	@TXEQ_ECO1_START=$(ECO1_START) TXEQ_ECO1_PATCH=$(ECO1_PATCH) TXEQ_ECO1_OUT=$(ECO1_LAYOUT) \
	TXEQ_FLOW_DIR=$(PROJECT_DIR)/flow TXEQ_CONSTRAINTS=$(PROJECT_DIR)/constraints CORNERS="slow fast" \
	SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" THREADS=$(THREADS) \
	$(LAYPNR) -exit flow/eco1.tcl > $(ECO1_LAYOUT)/logs/eco1.log 2>&1 \
	  || { grep -h "^eco1:" $(ECO1_LAYOUT)/logs/eco1.log; tail -5 $(ECO1_LAYOUT)/logs/eco1.log; exit 1; }
	@grep -h "^eco1:" $(ECO1_LAYOUT)/logs/eco1.log
	@cp $(BUILD)/final.sdc $(ECO1_LAYOUT)/final.sdc

# the macros' layouts are empty stubs in the kit, so GDS_ALLOW_EMPTY lets the merge pass them
$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/gds.inputs
	@mkdir -p $(ECO1_ORFS_RESULTS) $(ECO1_ORFS_LOGS) $(ECO1_LAYOUT)/logs
	@cp $(ECO1_LAYOUT)/final.odb $(ECO1_ORFS_RESULTS)/6_final.odb
	@cp $(ECO1_LAYOUT)/final.sdc $(ECO1_ORFS_RESULTS)/6_final.sdc
	@cp $(ECO1_LAYOUT)/final.def $(ECO1_ORFS_RESULTS)/6_final.def
	@$(ECO1_ORFS) do-gds > $(ECO1_LAYOUT)/logs/gds.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }
	@cp $(ECO1_ORFS_RESULTS)/6_final.gds $@

# hand-off views of the ECO's database, each in a session of its own as the release's are.
# Arguments: view, file, mode, corner (ss, tt or ff).
define run_eco1_view
	@mkdir -p $(ECO1_VIEWS_DIR) $(ECO1_LAYOUT)/logs
	@TXEQ_VIEW=$(1) TXEQ_VIEW_FILE=$(2) TXEQ_VIEW_MODE=$(3) TXEQ_VIEW_CORNER=$(4) \
	TXEQ_VIEW_LIB_FILES="$(call view_lib_files,$(4))" TXEQ_VIEW_DB=$(ECO1_LAYOUT)/final.odb \
	TXEQ_VIEW_SPEF=$(ECO1_VIEWS_DIR)/txeq.spef TXEQ_CONSTRAINTS=$(PROJECT_DIR)/constraints \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" THREADS=$(THREADS) \
	$(LAYPNR) -exit flow/views.tcl > $(ECO1_LAYOUT)/logs/view_$(notdir $(2)).log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/view_$(notdir $(2)).log; exit 1; }
endef

$(ECO1_VIEWS_DIR)/txeq.gds: $(ECO1_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEWS_DIR)/txeq.v: $(ECO1_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(ECO1_LAYOUT)/final.v $@
$(ECO1_VIEWS_DIR)/txeq.lef: $(ECO1_LAYOUT)/final.odb flow/views.tcl tools/eco.mk
	$(call run_eco1_view,lef,$@,,ss)
$(ECO1_VIEWS_DIR)/txeq.spef: $(ECO1_LAYOUT)/final.odb flow/views.tcl tools/eco.mk
	$(call run_eco1_view,spef,$@,,ss)
$(ECO1_VIEWS_DIR)/txeq_%.sdc: $(ECO1_LAYOUT)/final.odb $(ECO1_VIEWS_DIR)/txeq.spef flow/views.tcl tools/eco.mk \
                              constraints/txeq_%.sdc constraints/txeq_common.sdc
	$(call run_eco1_view,sdc,$@,$*,ss)
$(ECO1_MODELS): $(ECO1_VIEWS_DIR)/txeq_%.lib: $(ECO1_LAYOUT)/final.odb $(ECO1_VIEWS_DIR)/txeq.spef flow/views.tcl \
                                              tools/eco.mk $(MODE_NAMES:%=constraints/txeq_%.sdc) \
                                              constraints/txeq_common.sdc
	$(call run_eco1_view,lib,$@,$(call model_mode,$*),$(call model_corner,$*))
