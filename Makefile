PROJECT_DIR := $(CURDIR)
BUILD := build/flow
DESIGN_JSON ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

include tools/flow.mk

.PHONY: synth floorplan place cts check image clean FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb

# a stage is redone when the content of its inputs changes: each .inputs file holds their hashes
# and is rewritten only when one differs.
define hash_inputs
	@mkdir -p $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS) $(THREADS) $(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(BUILD)/synth.inputs: $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk \
                       flow/config.mk FORCE
	$(hash_inputs)
$(BUILD)/floorplan.inputs: $(BUILD)/synth.odb $(wildcard constraints/*.sdc) flow/config.mk flow/floorplan.tcl \
                           flow/pdn.tcl flow/scan.tcl tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb flow/config.mk flow/scan.tcl flow/report_density.tcl tools/hooks.mk \
                       tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(wildcard constraints/*.sdc) flow/config.mk flow/cts.tcl tools/hooks.mk \
                     tools/flow.mk FORCE
	$(hash_inputs)

$(BUILD)/synth.odb: $(BUILD)/synth.inputs
	$(run_synth)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(run_floorplan)
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(run_place)
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(run_cts)

check: $(BUILD)/place.odb
	$(call run_check,$(BUILD)/place.def)

image: $(BUILD)/place.odb
	$(call run_image,$(BUILD)/place.def,$(BUILD)/place.png)

clean:
	rm -rf $(BUILD)
