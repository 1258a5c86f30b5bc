PROJECT_DIR := $(CURDIR)
BUILD := build/flow
ECO1 := build/eco1
ECO1_JSON := eco/txeq_eco1.json
DESIGN_JSON ?= design.json
FLOW_DIR ?= flow
CONSTRAINTS_DIR ?= constraints
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

include tools/flow.mk
include tools/views.mk

# make alone rebuilds every result: each stage to GDS, the hand-off views and the picture
.DEFAULT_GOAL := all
.PHONY: all
all: gds views picture

.PHONY: synth floorplan place cts grt route eco final gds views pin-table handoff-check handoff-check-fails \
        handoff-check-exceptions-fails check image picture signoff own-checks clean FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# hand-off views: a Liberty model for each mode at each corner, one SDC for each mode, and one SPEF,
# since the kit has one set of extraction rules
CORNER_NAMES := ss tt ff
MODE_NAMES := func shift capture
MODELS := $(foreach mode,$(MODE_NAMES),$(CORNER_NAMES:%=$(BUILD)/views/txeq_$(mode)_%.lib))
VIEWS := $(BUILD)/views/txeq.gds $(BUILD)/views/txeq.lef $(BUILD)/views/txeq.v $(BUILD)/views/txeq.spef \
         $(MODE_NAMES:%=$(BUILD)/views/txeq_%.sdc) $(MODELS)
views: $(VIEWS)

# a stage is redone when the content of its inputs changes: each .inputs file holds their hashes
# and is rewritten only when one differs.
define hash_inputs
	@mkdir -p $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS) $(THREADS) $(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(BUILD)/synth.inputs: $(DESIGN_JSON) $(RTL_FILES) $(wildcard $(CONSTRAINTS_DIR)/*.sdc) tools/synth.tcl tools/flow.mk \
                       $(FLOW_DIR)/config.mk FORCE
	$(hash_inputs)
$(BUILD)/floorplan.inputs: $(BUILD)/synth.odb $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pin_plan.tcl \
                           $(FLOW_DIR)/pdn.tcl $(wildcard $(FLOW_DIR)/rail_rows.tcl) $(FLOW_DIR)/scan.tcl tools/hooks.mk \
                           tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/report_density.tcl \
                       $(wildcard $(FLOW_DIR)/bands.tcl) tools/hooks.mk \
                       tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_DIR)/config.mk $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/modes.tcl \
                     $(FLOW_DIR)/report_port_skew.tcl tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/grt.inputs: $(BUILD)/cts.odb $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_DIR)/config.mk $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/modes.tcl \
                     $(FLOW_DIR)/report_port_skew.tcl tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/route.inputs: $(BUILD)/grt.odb $(FLOW_DIR)/config.mk tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_DIR)/config.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/modes.tcl \
                     tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/final.inputs: $(BUILD)/eco.odb $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_DIR)/config.mk $(FLOW_DIR)/final_report.tcl \
                       $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/report_port_skew.tcl tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/gds.inputs: $(BUILD)/final.odb $(FLOW_DIR)/config.mk tools/flow.mk FORCE
	$(hash_inputs)

$(BUILD)/synth.odb: $(BUILD)/synth.inputs
	$(run_synth)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(run_floorplan)
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(run_place)
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(run_cts)
$(BUILD)/grt.odb: $(BUILD)/grt.inputs
	$(run_grt)
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(run_route)
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(run_eco)
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(run_final)
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(run_gds)

# hand-off views
$(BUILD)/views/txeq.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/views/txeq.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
$(BUILD)/views/txeq.lef: $(BUILD)/final.odb $(FLOW_DIR)/views.tcl tools/views.mk
	$(call run_view,lef,$@,,ss)
$(BUILD)/views/txeq.spef: $(BUILD)/final.odb $(FLOW_DIR)/views.tcl tools/views.mk
	$(call run_view,spef,$@,,ss)
$(BUILD)/views/txeq_%.sdc: $(BUILD)/final.odb $(BUILD)/views/txeq.spef $(FLOW_DIR)/views.tcl tools/views.mk \
                           $(CONSTRAINTS_DIR)/txeq_%.sdc $(CONSTRAINTS_DIR)/txeq_common.sdc
	$(call run_view,sdc,$@,$*,ss)

# a model is named by mode and corner, txeq_MODE_CORNER.lib
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))
$(MODELS): $(BUILD)/views/txeq_%.lib: $(BUILD)/final.odb $(BUILD)/views/txeq.spef $(FLOW_DIR)/views.tcl tools/views.mk \
                                      $(MODE_NAMES:%=$(CONSTRAINTS_DIR)/txeq_%.sdc) $(CONSTRAINTS_DIR)/txeq_common.sdc
	$(call run_view,lib,$@,$(call model_mode,$*),$(call model_corner,$*))

# the outline and pin table of the integration notes, from the LEF abstract
pin-table: $(BUILD)/views/txeq.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< doc/integration_pins.rst

# the views as the channel integrator reads them, in fresh OpenROAD sessions on the kit's files alone,
# against the figures of the sign-off run, with the chip lines of the integration notes on the models
HANDOFF_REPORT ?= build/signoff/txeq/report.json
HANDOFF_LINES := doc/integration_exceptions.sdc
HANDOFF_JOBS ?= $(THREADS)
handoff_env = TECH_LEF="$(call orfs_value,TECH_LEF)" \
	KIT_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	SS_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" TT_LIB_FILES="$(call orfs_value,TYPICAL_LIB_FILES)" \
	FF_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" LAYER_MAP="$(call orfs_value,PLATFORM_DIR)/KLayout/asap7.lyt" \
	OPENROAD=$(OPENROAD) HANDOFF_JOBS=$(HANDOFF_JOBS)

handoff-check: $(VIEWS) doc/integration_pins.rst $(HANDOFF_LINES)
	@$(handoff_env) python3 scripts/handoff_check.py $(BUILD)/views build/handoff $(HANDOFF_REPORT) \
	  doc/integration_pins.rst $(HANDOFF_LINES)

# the failing twins of the hand-off read, on release 1.1's views unless another release's are named
HANDOFF_VIEWS_DIR ?= $(BUILD)/views
HANDOFF_TWIN_VIEWS ?= $(VIEWS)
HANDOFF_TWIN_DIR ?= build
HANDOFF_RESET_BOUND ?= 1250.000

# the same reading must fail on a copy of the views whose LEF calls wave_valid wave_vld
handoff-check-fails: $(HANDOFF_TWIN_VIEWS) doc/integration_pins.rst
	@rm -rf $(HANDOFF_TWIN_DIR)/handoff_fails
	@mkdir -p $(HANDOFF_TWIN_DIR)/handoff_fails/views
	@for view in $(notdir $(VIEWS)); do ln -s $(CURDIR)/$(HANDOFF_VIEWS_DIR)/$$view $(HANDOFF_TWIN_DIR)/handoff_fails/views/$$view; done
	@rm $(HANDOFF_TWIN_DIR)/handoff_fails/views/txeq.lef
	@sed 's/\bwave_valid\b/wave_vld/' $(HANDOFF_VIEWS_DIR)/txeq.lef > $(HANDOFF_TWIN_DIR)/handoff_fails/views/txeq.lef
	@if $(handoff_env) python3 scripts/handoff_check.py $(HANDOFF_TWIN_DIR)/handoff_fails/views $(HANDOFF_TWIN_DIR)/handoff_fails/work \
	    $(HANDOFF_REPORT) doc/integration_pins.rst $(HANDOFF_LINES) > $(HANDOFF_TWIN_DIR)/handoff_fails/check.log 2>&1; then \
	  cat $(HANDOFF_TWIN_DIR)/handoff_fails/check.log; echo "handoff-check-fails: FAIL, the check passed a renamed pin"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_TWIN_DIR)/handoff_fails/check.log
	@grep -q "FAIL pin wave_vld" $(HANDOFF_TWIN_DIR)/handoff_fails/check.log \
	  || { echo "handoff-check-fails: FAIL, the check failed but did not name the renamed pin"; exit 1; }
	@echo "handoff-check-fails: PASS, the check fails on the renamed pin"

# the same reading must fail with chip lines that lack the bound on tx_rst_n and fb_rst_n
handoff-check-exceptions-fails: $(HANDOFF_TWIN_VIEWS) doc/integration_pins.rst $(HANDOFF_LINES)
	@rm -rf $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails
	@mkdir -p $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails
	@grep -v -- '-through $$txeq_resets' $(HANDOFF_LINES) > $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/lines.sdc
	@if $(handoff_env) python3 scripts/handoff_check.py $(HANDOFF_VIEWS_DIR) $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/work \
	    $(HANDOFF_REPORT) doc/integration_pins.rst $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/lines.sdc \
	    > $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/check.log 2>&1; then \
	  cat $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/check.log; \
	  echo "handoff-check-exceptions-fails: FAIL, the check passed chip lines without the reset bound"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/check.log
	@grep -q "FAIL func at SS: tx_rst_n to fb_clk (setup): the block's constraints give bound $(HANDOFF_RESET_BOUND) ps" \
	    $(HANDOFF_TWIN_DIR)/handoff_exceptions_fails/check.log \
	  || { echo "handoff-check-exceptions-fails: FAIL, the check failed but did not name the reset path"; exit 1; }
	@echo "handoff-check-exceptions-fails: PASS, the check fails on chip lines without the reset bound"

check: $(BUILD)/place.odb
	$(call run_check,$(BUILD)/place.def)

image: $(BUILD)/place.odb
	$(call run_image,$(BUILD)/place.def,$(BUILD)/place.png)

# the README's picture of the routed block: cells coloured by unit, macros by role, the clock pins
KLAYOUT ?= klayout
picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$(BUILD)/final.def -rd image=$@ \
	  -rd lef_files="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" -r flow/picture.py

# every level that make rebuilds from the committed files: release 1.1, ECO 1 on it and release 1.5.1
# in one lane, the 1400 grade in its own outline, then in the release's slot and then release 1.6 in
# the other. Each configuration's sign-off runs alone, while the project's checks and the hand-off
# read of the layout signed off before it run alongside, each check even where one before it fails.
# The own checks of releases 1.5.1 and 1.6 need no sign-off report, so they run beside their sign-off.
signoff:
	@mkdir -p build/logs
	@status=0; \
	{ $(MAKE) --no-print-directory gds views && $(MAKE) --no-print-directory eco1 && \
	  $(MAKE) --no-print-directory lp; } > build/logs/build_release.log 2>&1 & \
	release=$$!; \
	{ $(MAKE) --no-print-directory g1400 && $(MAKE) --no-print-directory slot && \
	  $(MAKE) --no-print-directory lp1400; } > build/logs/build_g1400.log 2>&1 & \
	grade=$$!; \
	wait $$release || { status=1; echo "release 1.1, ECO 1 or release 1.5 did not build"; tail -20 build/logs/build_release.log; }; \
	wait $$grade || { status=1; echo "the 1400 grade, the slot grade or release 1.6 did not build"; tail -20 build/logs/build_g1400.log; }; \
	signoff run signoff/txeq.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks handoff-check > build/logs/checks_release.log 2>&1 & \
	checks=$$!; \
	signoff run signoff/txeq_eco1.toml || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_release.log; \
	$(MAKE) --no-print-directory -k eco1-own-checks eco1-handoff-check > build/logs/checks_eco1.log 2>&1 & \
	checks=$$!; \
	signoff run signoff/txeq_1400.toml || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_eco1.log; \
	$(MAKE) --no-print-directory -k g1400-own-checks g1400-handoff-check > build/logs/checks_g1400.log 2>&1 & \
	checks=$$!; \
	signoff run signoff/txeq_1400_slot.toml || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_g1400.log; \
	$(MAKE) --no-print-directory -k slot-own-checks slot-handoff-check > build/logs/checks_slot.log 2>&1 & \
	checks=$$!; \
	$(MAKE) --no-print-directory -k lp-own-checks > build/logs/checks_lp.log 2>&1 & \
	lp_checks=$$!; \
	signoff run signoff/txeq_lp.toml || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_slot.log; \
	$(MAKE) --no-print-directory -k -j 2 lp-handoff-check lp-power-table > build/logs/checks_lp_handoff.log 2>&1 & \
	lp_handoff=$$!; \
	$(MAKE) --no-print-directory -k lp1400-own-checks > build/logs/checks_lp1400.log 2>&1 & \
	lp1400_checks=$$!; \
	signoff run signoff/txeq_1400_lp.toml || status=1; \
	wait $$lp_handoff || status=1; \
	cat build/logs/checks_lp_handoff.log; \
	wait $$lp_checks || status=1; \
	cat build/logs/checks_lp.log; \
	$(MAKE) --no-print-directory -k -j 2 lp1400-handoff-check lp1400-power-table || status=1; \
	wait $$lp1400_checks || status=1; \
	cat build/logs/checks_lp1400.log; \
	exit $$status

# ECO 1 on release 1.1's routed layout: its own sign-off, the project's checks and the hand-off read
.PHONY: eco1 eco1-signoff eco1-own-checks eco1-netlist-pulses eco1-handoff-check eco1-picture
eco1: eco1-gds eco1-views eco1-picture

# the README's picture of release 1.2, drawn as the release's is
eco1-picture: $(ECO1)/layout/final.png
$(ECO1)/layout/final.png: $(ECO1)/layout/final.odb flow/picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$(ECO1)/layout/final.def -rd image=$@ \
	  -rd lef_files="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" -r flow/picture.py

eco1-signoff: eco1
	@status=0; \
	signoff run signoff/txeq_eco1.toml || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-handoff-check || status=1; \
	exit $$status

eco1_check_files = TIMING_DEF=$(ECO1)/layout/final.def TIMING_SPEF=$(ECO1)/layout/views/txeq.spef \
	LAYOUT_DEF=$(ECO1)/layout/final.def CHECKS=build/checks_eco1

eco1-own-checks: eco1
	@status=0; \
	$(MAKE) --no-print-directory eco1-equivalence || { echo "own check eco1-equivalence failed"; status=1; }; \
	for target in check-clock-tree check-gating check-slvt; do \
	  $(MAKE) --no-print-directory $$target $(eco1_check_files) || { echo "own check $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-utilization PATCH=$(ECO1)/netlist/patch.json CHECKS=build/checks_eco1 \
	  || { echo "own check check-utilization failed"; status=1; }; \
	$(MAKE) --no-print-directory eco1-check || { echo "own check eco1-check failed"; status=1; }; \
	bash tests/occ/run.sh || status=1; \
	bash tests/xstate/run.sh --rtl $(ECO1)/src/rtl || status=1; \
	bash tests/scan/run.sh $(ECO1)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory eco1-netlist-pulses || status=1; \
	exit $$status

eco1-check: eco1
	$(call run_check,$(ECO1)/layout/final.def)

eco1-netlist-pulses: eco1
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) DESIGN_JSON=$(ECO1_JSON) \
	NETLIST=$(CURDIR)/$(ECO1)/layout/final.v DEF=$(CURDIR)/$(ECO1)/layout/final.def \
	SPEF=$(CURDIR)/$(ECO1)/layout/views/txeq.spef bash tests/netlist/run.sh

# the ECO's views against its own sign-off report
ECO1_HANDOFF_REPORT ?= build/signoff/txeq_eco1/report.json
eco1-handoff-check: eco1
	@$(handoff_env) python3 scripts/handoff_check.py $(ECO1)/layout/views build/handoff_eco1 $(ECO1_HANDOFF_REPORT) \
	  doc/integration_pins.rst $(HANDOFF_LINES)

own-checks: gds views
	@status=0; \
	for target in equivalence check-clock-tree check-gating check-slvt check-utilization check; do \
	  $(MAKE) --no-print-directory $$target TIMING_DEF=$(BUILD)/final.def TIMING_SPEF=$(BUILD)/views/txeq.spef \
	    LAYOUT_DEF=$(BUILD)/final.def || { echo "own check $$target failed"; status=1; }; \
	done; \
	bash tests/occ/run.sh || status=1; \
	bash tests/xstate/run.sh || status=1; \
	bash tests/scan/run.sh $(BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory netlist-pulses || status=1; \
	exit $$status

# the bench's test-mode run on the final netlist with the routed delays, counting the clock edges
# at the flops near the far end of each tree; -fails shows the count failing on a wrong expectation
netlist_env = $(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) \
	NETLIST=$(CURDIR)/$(BUILD)/final.v DEF=$(CURDIR)/$(BUILD)/final.def SPEF=$(CURDIR)/$(BUILD)/final.spef

.PHONY: netlist-pulses netlist-pulses-fails far-flops
netlist-pulses: $(BUILD)/final.odb
	@$(netlist_env) bash tests/netlist/run.sh

netlist-pulses-fails: $(BUILD)/final.odb
	@$(netlist_env) bash tests/netlist/run.sh --self-test

# the committed list of far flops, rewritten from the final layout
far-flops: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	@$(netlist_env) SDC=$(CONSTRAINTS_DIR)/txeq_func.sdc CORNER=SS INCLUDE=tb/txeq_far_flops.svh \
	  $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl > $(CHECKS)/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(CHECKS)/far_flops.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

include tools/checks.mk
include tools/eco.mk
include tools/eco_synth.mk

# ECO 1 on release 1.1: the patches in eco/ applied to a copy of the RTL, model and bench, and the
# synthesized netlist of that copy. Release 1.1 is built from the files above, which stay as released.
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_JSON)"))["files"]))')

.PHONY: eco1-sources eco1-synth
eco1-sources:
	@rm -rf $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new
	@cp -r rtl model tb macros $(ECO1)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1)/src.new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO1)/src ] && diff -r -q $(ECO1)/src $(ECO1)/src.new > /dev/null; then \
	  rm -rf $(ECO1)/src.new; \
	else \
	  rm -rf $(ECO1)/src; mv $(ECO1)/src.new $(ECO1)/src; echo "eco1 sources changed"; \
	fi

eco1-synth: $(ECO1)/synth.v

$(ECO1)/synth.inputs: eco1-sources $(ECO1_JSON) $(ECO1_PATCHES) $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) \
                      tools/synth.tcl tools/eco_synth.mk flow/config.mk FORCE
	@mkdir -p $(ECO1)
	@{ sha256sum $(filter-out FORCE eco1-sources,$^) $(ECO1_RTL_FILES); echo "$(TOOL_VERSIONS) $(THREADS) $(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

$(ECO1)/synth.v: $(ECO1)/synth.inputs
	$(call run_eco_synth,$(ECO1),$(ECO1_RTL_FILES))

# the functional patch: the patched RTL's synthesized netlist against release 1.1's final netlist,
# as new cells, reused nets and reconnected pins. Release 1.1's netlist is hashed but no
# prerequisite, so that no ECO target rebuilds a stage of the release.
.PHONY: eco1-patch
eco1-patch: $(ECO1)/netlist/patch.json

$(ECO1)/netlist/patch.inputs: $(ECO1)/synth.v flow/eco_netlist.py FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD)/final.v || { echo "$(BUILD)/final.v is missing, build release 1.1 first"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^) $(BUILD)/final.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

$(ECO1)/netlist/patch.json: $(ECO1)/netlist/patch.inputs
	@python3 flow/eco_netlist.py --start $(BUILD)/final.v --reference $(ECO1)/synth.v \
	  --liberty $(call orfs_value,SLOW_LIB_FILES) --out $(ECO1)/netlist/eco1 > $(ECO1)/netlist/patch.log 2>&1 \
	  || { tail -20 $(ECO1)/netlist/patch.log; exit 1; }
	@grep -h "cells added\|nets reused\|endpoints" $(ECO1)/netlist/patch.log
	@cp $(ECO1)/netlist/eco1/eco1_patch.json $@

# speed grade 1400: ECO 1's sources with the grade's own patches, constraints and flow variant, built
# under build/g1400 by the same stages as the release
G1400 := build/g1400
G1400_JSON := g1400/txeq_1400.json
G1400_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard g1400/*.patch))
G1400_MAKE = $(MAKE) --no-print-directory BUILD=$(G1400)/layout DESIGN_JSON=$(G1400_JSON) FLOW_DIR=flow/g1400 \
	CONSTRAINTS_DIR=constraints/g1400

.PHONY: g1400-sources g1400 g1400-synth g1400-floorplan g1400-place g1400-cts g1400-grt g1400-route g1400-final

g1400-sources:
	@mkdir -p $(G1400)
	@new=$$(mktemp -d $(G1400)/src.XXXXXX); \
	cp -r rtl model tb macros $$new/; \
	for patch in $(G1400_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	cp g1400/txeq_far_flops.svh $$new/tb/txeq_far_flops.svh; \
	if [ -d $(G1400)/src ] && diff -r -q $(G1400)/src $$new > /dev/null; then \
	  rm -rf $$new; \
	else \
	  rm -rf $(G1400)/src; mv $$new $(G1400)/src; chmod 755 $(G1400)/src; echo "g1400 sources changed"; \
	fi

g1400-synth g1400-floorplan g1400-place g1400-cts g1400-grt g1400-route g1400-final: g1400-%: g1400-sources
	@$(G1400_MAKE) $*

g1400: g1400-sources
	@$(G1400_MAKE) gds views picture

# the 1400 grade's datapath bands and formatter placement on a layout. Release 1.1 does not place its
# datapath in bands, so its layout (final, or placed in CI) must fail the same check on both equalizers
# and formatter A. Each target needs only the database of the DEF it reads.
BANDS_FAILS_DEF ?= $(BUILD)/final.def

.PHONY: check-bands check-bands-fails
check-bands: $(LAYOUT_DEF:.def=.odb)
	$(call run_layout_check,check_bands,$(LAYOUT_DEF),bands)

check-bands-fails: $(BANDS_FAILS_DEF:.def=.odb)
	@mkdir -p $(CHECKS)
	@if $(check_env) DEF=$(BANDS_FAILS_DEF) $(OPENROAD) -no_splash -exit scripts/check_bands.tcl \
	    > $(CHECKS)/check_bands_fails.log 2>&1; then \
	  grep -h "^bands:" $(CHECKS)/check_bands_fails.log; \
	  echo "check-bands-fails: FAIL, the check passed release 1.1's layout"; exit 1; \
	fi
	@grep -h "^bands:" $(CHECKS)/check_bands_fails.log \
	  || { echo "check-bands-fails: FAIL, the check did not run, log $(CHECKS)/check_bands_fails.log"; exit 1; }
	@for unit in "equalizer A" "equalizer B" "formatter A"; do \
	  grep -q "^bands: FAIL.*$$unit [0-9]" $(CHECKS)/check_bands_fails.log \
	    || { echo "check-bands-fails: FAIL, the check failed but did not name $$unit"; exit 1; }; \
	done
	@echo "check-bands-fails: PASS, the check fails on release 1.1's layout"

# the 1400 grade's sign-off, the project's checks on its final layout and the read of its hand-off
.PHONY: g1400-signoff g1400-own-checks g1400-check g1400-netlist-pulses g1400-far-flops g1400-handoff-check \
        g1400-equivalence check-final
g1400_check_files = TIMING_DEF=$(G1400)/layout/final.def TIMING_SPEF=$(G1400)/layout/views/txeq.spef \
	LAYOUT_DEF=$(G1400)/layout/final.def FLOORPLAN_DEF=$(G1400)/layout/floorplan.def CHECKS=$(G1400)/checks

g1400-signoff: g1400
	@status=0; \
	signoff run signoff/txeq_1400.toml || status=1; \
	$(MAKE) --no-print-directory g1400-own-checks || status=1; \
	$(MAKE) --no-print-directory g1400-handoff-check || status=1; \
	exit $$status

g1400-equivalence: g1400-sources
	@$(G1400_MAKE) equivalence EQUIVALENCE_LAYOUT=$(G1400)/layout/final.def EQUIVALENCE_DIR=$(G1400)/equivalence \
	  REFERENCE_NETLIST=$(G1400)/layout/synth.v

# the grade's outline, frozen with its RTL
G1400_OUTLINE = FROZEN_DIE="0 0 156.816 99.63" FROZEN_CORE="2.16 2.16 154.656 97.47"

g1400-check: g1400-sources
	@$(G1400_OUTLINE) $(G1400_MAKE) check-final

check-final: $(BUILD)/final.odb
	$(call run_check,$(BUILD)/final.def)

g1400-own-checks: g1400
	@status=0; \
	$(MAKE) --no-print-directory g1400-equivalence || { echo "own check equivalence failed"; status=1; }; \
	for target in check-clock-tree check-gating check-slvt check-utilization check-bands check-final; do \
	  $(G1400_OUTLINE) $(G1400_MAKE) $$target $(g1400_check_files) || { echo "own check $$target failed"; status=1; }; \
	done; \
	TX_PS=714 FB_PS=1071 OCC_OUT=$(G1400)/occ bash tests/occ/run.sh || status=1; \
	XSTATE_OUT=$(G1400)/xstate bash tests/xstate/run.sh --rtl $(G1400)/src/rtl || status=1; \
	SCAN_OUT=$(G1400)/scan bash tests/scan/run.sh $(G1400)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory g1400-netlist-pulses || status=1; \
	exit $$status

g1400-netlist-pulses: g1400-sources
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) DESIGN_JSON=$(G1400_JSON) \
	CONSTRAINTS_DIR=constraints/g1400 FAR_FLOPS_FILE=g1400/txeq_far_flops.svh NETLIST_OUT=$(G1400)/netlist \
	NETLIST=$(CURDIR)/$(G1400)/layout/final.v DEF=$(CURDIR)/$(G1400)/layout/final.def \
	SPEF=$(CURDIR)/$(G1400)/layout/final.spef bash tests/netlist/run.sh

# the committed far-flop list of the grade, which its copy of the bench includes
g1400-far-flops: g1400-sources
	@mkdir -p $(G1400)/checks
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" DEF=$(CURDIR)/$(G1400)/layout/final.def \
	SPEF=$(CURDIR)/$(G1400)/layout/final.spef SDC=constraints/g1400/txeq_func.sdc CORNER=SS \
	INCLUDE=g1400/txeq_far_flops.svh $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl \
	  > $(G1400)/checks/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(G1400)/checks/far_flops.log; \
	exit $$status

# the grade's views against its own sign-off report, with the chip lines at the grade's periods
G1400_HANDOFF_REPORT ?= build/signoff/txeq_1400/report.json
G1400_HANDOFF_LINES := doc/integration_exceptions_1400.sdc
g1400-handoff-check: g1400
	@$(handoff_env) python3 scripts/handoff_check.py $(G1400)/layout/views $(G1400)/handoff $(G1400_HANDOFF_REPORT) \
	  doc/integration_pins_1400.rst $(G1400_HANDOFF_LINES)

# the grade's outline and pin table for the integration notes, from its LEF abstract
.PHONY: g1400-pin-table
g1400-pin-table: g1400
	python3 scripts/pin_table.py $(G1400)/layout/views/txeq.lef doc/integration_pins_1400.rst

# the 1400 grade in release 1.2's slot: the grade's sources and constraints in release 1.1's outline,
# pins and power grid, built under build/g1400_slot by its own flow variant
SLOT := build/g1400_slot
SLOT_JSON := g1400/txeq_1400_slot.json
SLOT_MAKE = $(MAKE) --no-print-directory BUILD=$(SLOT)/layout DESIGN_JSON=$(SLOT_JSON) FLOW_DIR=flow/g1400_slot \
	CONSTRAINTS_DIR=constraints/g1400

.PHONY: slot slot-synth slot-floorplan slot-place slot-cts slot-grt slot-route slot-final
slot-synth slot-floorplan slot-place slot-cts slot-grt slot-route slot-final: slot-%: g1400-sources
	@$(SLOT_MAKE) $*

slot: g1400-sources
	@$(SLOT_MAKE) gds views picture

# the slot grade's LEF abstract must equal release 1.2's (ECO 1's views) in size and in every signal
# and supply pin shape, and the same comparison must fail on release 1.3's LEF
.PHONY: slot-lef-check slot-lef-check-fails
slot-lef-check: $(ECO1_VIEWS_DIR)/txeq.lef
	@test -f $(SLOT)/layout/views/txeq.lef || { echo "lef: no slot grade LEF $(SLOT)/layout/views/txeq.lef"; exit 1; }
	python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(SLOT)/layout/views/txeq.lef

slot-lef-check-fails: $(ECO1_VIEWS_DIR)/txeq.lef
	@test -f $(G1400)/layout/views/txeq.lef || { echo "lef: no release 1.3 LEF $(G1400)/layout/views/txeq.lef"; exit 1; }
	@mkdir -p $(SLOT)/checks
	@python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(G1400)/layout/views/txeq.lef \
	  > $(SLOT)/checks/lef_fails.log 2>&1; \
	status=$$?; \
	tail -1 $(SLOT)/checks/lef_fails.log; \
	if [ $$status != 1 ] || ! grep -q "^lef: FAIL SIZE" $(SLOT)/checks/lef_fails.log; then \
	  echo "slot-lef-check-fails: FAIL, the comparison did not fail on release 1.3's outline (exit $$status)"; exit 1; \
	fi
	@echo "slot-lef-check-fails: PASS, the comparison fails on release 1.3's LEF"

# the slot grade's sign-off, the project's checks on its final layout and the read of its hand-off
.PHONY: slot-signoff slot-own-checks slot-check slot-equivalence slot-netlist-pulses slot-far-flops slot-handoff-check
slot_check_files = TIMING_DEF=$(SLOT)/layout/final.def TIMING_SPEF=$(SLOT)/layout/views/txeq.spef \
	LAYOUT_DEF=$(SLOT)/layout/final.def FLOORPLAN_DEF=$(SLOT)/layout/floorplan.def CHECKS=$(SLOT)/checks

slot-signoff: slot
	@status=0; \
	signoff run signoff/txeq_1400_slot.toml || status=1; \
	$(MAKE) --no-print-directory slot-own-checks || status=1; \
	$(MAKE) --no-print-directory slot-handoff-check || status=1; \
	exit $$status

slot-equivalence: g1400-sources
	@$(SLOT_MAKE) equivalence EQUIVALENCE_LAYOUT=$(SLOT)/layout/final.def EQUIVALENCE_DIR=$(SLOT)/equivalence \
	  REFERENCE_NETLIST=$(SLOT)/layout/synth.v

# release 1.1's outline, which the floorplan check holds by default
slot-check: g1400-sources
	@$(SLOT_MAKE) check-final

slot-own-checks: slot
	@status=0; \
	$(MAKE) --no-print-directory slot-equivalence || { echo "own check equivalence failed"; status=1; }; \
	for target in check-clock-tree check-gating check-slvt check-utilization check-bands check-final; do \
	  $(SLOT_MAKE) $$target $(slot_check_files) || { echo "own check $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory slot-lef-check || { echo "own check slot-lef-check failed"; status=1; }; \
	$(MAKE) --no-print-directory slot-lef-check-fails || { echo "own check slot-lef-check-fails failed"; status=1; }; \
	TX_PS=714 FB_PS=1071 OCC_OUT=$(SLOT)/occ bash tests/occ/run.sh || status=1; \
	XSTATE_OUT=$(SLOT)/xstate bash tests/xstate/run.sh --rtl $(G1400)/src/rtl || status=1; \
	SCAN_OUT=$(SLOT)/scan bash tests/scan/run.sh $(SLOT)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory slot-netlist-pulses || status=1; \
	exit $$status

slot-netlist-pulses: g1400-sources
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) DESIGN_JSON=$(SLOT_JSON) \
	CONSTRAINTS_DIR=constraints/g1400 FAR_FLOPS_FILE=g1400/txeq_far_flops_slot.svh NETLIST_OUT=$(SLOT)/netlist \
	NETLIST=$(CURDIR)/$(SLOT)/layout/final.v DEF=$(CURDIR)/$(SLOT)/layout/final.def \
	SPEF=$(CURDIR)/$(SLOT)/layout/final.spef bash tests/netlist/run.sh

# the committed far-flop list of the slot grade, which the netlist run includes
slot-far-flops: g1400-sources
	@mkdir -p $(SLOT)/checks
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" DEF=$(CURDIR)/$(SLOT)/layout/final.def \
	SPEF=$(CURDIR)/$(SLOT)/layout/final.spef SDC=constraints/g1400/txeq_func.sdc CORNER=SS \
	INCLUDE=g1400/txeq_far_flops_slot.svh $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl \
	  > $(SLOT)/checks/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(SLOT)/checks/far_flops.log; \
	exit $$status

# the slot grade's views against its own sign-off report, with release 1.1's pin table, since the
# pins are the release's, and the chip lines at the grade's periods
SLOT_HANDOFF_REPORT ?= build/signoff/txeq_1400_slot/report.json
slot-handoff-check: slot
	@$(handoff_env) python3 scripts/handoff_check.py $(SLOT)/layout/views $(SLOT)/handoff $(SLOT_HANDOFF_REPORT) \
	  doc/integration_pins.rst $(G1400_HANDOFF_LINES)

# release 1.5, the low-power release: ECO 1's sources with the release's own RTL patch, built
# under build/lp by its own flow variant and constraints in release 1.1's outline
LP := build/lp
LP_JSON := lp/txeq_lp.json
LP_PATCHES := $(ECO1_PATCHES) lp/lp_rtl.patch
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP)/layout DESIGN_JSON=$(LP_JSON) FLOW_DIR=flow/lp \
	CONSTRAINTS_DIR=constraints/lp

.PHONY: lp-sources lp lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-final
lp-sources:
	@mkdir -p $(LP)
	@new=$$(mktemp -d $(LP)/src.XXXXXX); \
	cp -r rtl model tb macros $$new/; \
	for patch in $(LP_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	if [ -f lp/txeq_far_flops_lp.svh ]; then cp lp/txeq_far_flops_lp.svh $$new/tb/txeq_far_flops.svh; fi; \
	if [ -d $(LP)/src ] && diff -r -q $(LP)/src $$new > /dev/null; then \
	  rm -rf $$new; \
	else \
	  rm -rf $(LP)/src; mv $$new $(LP)/src; chmod 755 $(LP)/src; echo "lp sources changed"; \
	fi

lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-final: lp-%: lp-sources
	@$(LP_MAKE) $*

lp: lp-sources
	@$(LP_MAKE) gds views picture

# release 1.5's synthesized netlist against release 1.2's RTL, each group gate read as a load
# enable and the macro gates as buffers, and each macro wrapper with its model against release
# 1.2's, its gate read as the memory's enable. With the release's own proof of that netlist
# against its RTL this chains the two RTLs. The -fails target proves a copy with a group gate that
# misses a load and a macro gate that misses writes, and passes only if both proofs find them.
.PHONY: lp-against-release lp-against-release-fails against-release against-release-wrappers
LP_AGAINST_NETLIST ?= $(LP)/layout/synth.v
lp-against-release: lp-sources eco1-sources
	@$(LP_MAKE) against-release against-release-wrappers AGAINST_NETLIST=$(LP_AGAINST_NETLIST) \
	  EQUIVALENCE_DIR=$(LP)/equivalence_release

LP_AGAINST_CASES := tests/cases/lp_strobe_flag_without_window.patch tests/cases/lp_macro_write_enable_partial.patch
lp-against-release-fails: lp-sources eco1-sources
	@rm -rf $(LP)/fails && mkdir -p $(LP)/fails && cp -r $(LP)/src $(LP)/fails/src
	@for patch in $(LP_AGAINST_CASES); do \
	  sed -n '/^--- a\//,$$p' $$patch | patch --quiet -p1 -d $(LP)/fails/src || { echo "$$patch does not apply"; exit 1; }; \
	done
	@$(LP_MAKE) against-release against-release-wrappers AGAINST_NETLIST=from-stages EXPECT_DIFFERENCE=1 \
	  SOURCES_COPY=$(LP)/fails/src WRAPPER_SOURCES=$(LP)/fails/src EQUIVALENCE_DIR=$(LP)/equivalence_release_fails

# release 1.5's sign-off, the project's checks on its final layout and the read of its hand-off
.PHONY: lp-signoff lp-own-checks lp-equivalence lp-check lp-netlist-pulses lp-far-flops lp-handoff-check \
        lp-lef-check lp-edge-check lp-edge-check-fails lp-power-table lp-handoff-times lp-gate-enables \
        lp-gate-enables-fails lp-shift-clocks lp-shift-clocks-fails
lp_check_files = TIMING_DEF=$(LP)/layout/final.def TIMING_SPEF=$(LP)/layout/views/txeq.spef \
	LAYOUT_DEF=$(LP)/layout/final.def FLOORPLAN_DEF=$(LP)/layout/floorplan.def CHECKS=$(LP)/checks

lp-signoff: lp
	@status=0; \
	signoff run signoff/txeq_lp.toml || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	$(MAKE) --no-print-directory lp-handoff-check || status=1; \
	exit $$status

lp-equivalence: lp-sources
	@$(LP_MAKE) equivalence EQUIVALENCE_LAYOUT=$(LP)/layout/final.def EQUIVALENCE_DIR=$(LP)/equivalence \
	  REFERENCE_NETLIST=$(LP)/layout/synth.v

# release 1.1's outline, which the floorplan check holds by default
lp-check: lp-sources
	@$(LP_MAKE) check-final

lp-lef-check: $(ECO1_VIEWS_DIR)/txeq.lef
	@test -f $(LP)/layout/views/txeq.lef || { echo "lef: no release 1.5 LEF $(LP)/layout/views/txeq.lef"; exit 1; }
	python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(LP)/layout/views/txeq.lef

lp-own-checks: lp
	@status=0; \
	$(MAKE) --no-print-directory lp-equivalence || { echo "own check equivalence failed"; status=1; }; \
	$(MAKE) --no-print-directory lp-against-release || { echo "own check lp-against-release failed"; status=1; }; \
	for target in check-clock-tree check-gating check-slvt check-utilization check-bands check-final; do \
	  $(LP_MAKE) $$target $(lp_check_files) || { echo "own check $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory lp-lef-check || { echo "own check lp-lef-check failed"; status=1; }; \
	$(MAKE) --no-print-directory lp-edge-check || { echo "own check lp-edge-check failed"; status=1; }; \
	OCC_OUT=$(LP)/occ bash tests/occ/run.sh || status=1; \
	XSTATE_OUT=$(LP)/xstate bash tests/xstate/run.sh --rtl $(LP)/src/rtl || status=1; \
	SCAN_OUT=$(LP)/scan bash tests/scan/run.sh $(LP)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory lp-netlist-pulses || status=1; \
	for target in lp-shift-clocks lp-shift-clocks-fails lp-gate-enables lp-gate-enables-fails; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

lp-netlist-pulses: lp-sources
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) DESIGN_JSON=$(LP_JSON) \
	CONSTRAINTS_DIR=constraints/lp FAR_FLOPS_FILE=lp/txeq_far_flops_lp.svh NETLIST_OUT=$(LP)/netlist \
	NETLIST=$(CURDIR)/$(LP)/layout/final.v DEF=$(CURDIR)/$(LP)/layout/final.def \
	SPEF=$(CURDIR)/$(LP)/layout/final.spef bash tests/netlist/run.sh

# the committed far-flop list of release 1.5, which its copy of the bench includes. The search follows
# buffers and inverters only, so it stops at every clock gate and lists ungated sinks alone.
lp-far-flops: lp-sources
	@mkdir -p $(LP)/checks
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" DEF=$(CURDIR)/$(LP)/layout/final.def \
	SPEF=$(CURDIR)/$(LP)/layout/final.spef SDC=constraints/lp/txeq_func.sdc CORNER=SS \
	INCLUDE=lp/txeq_far_flops_lp.svh $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl \
	  > $(LP)/checks/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(LP)/checks/far_flops.log; \
	exit $$status

# release 1.5's views against its own sign-off report, with release 1.2's pin table and chip lines
LP_HANDOFF_REPORT ?= build/signoff/txeq_lp/report.json
lp-handoff-check: lp
	@$(handoff_env) python3 scripts/handoff_check.py $(LP)/layout/views $(LP)/handoff $(LP_HANDOFF_REPORT) \
	  doc/integration_pins.rst $(HANDOFF_LINES)

# setup and hold at the enable and test enable pins of release 1.5's clock gates, each mode at SS and FF
# in sessions side by side, with the ten least setup slacks at SS in func and capture. The layout is a
# variable so that a copy of a routed layout can be read.
LP_GATE_ENABLES_LAYOUT ?= $(LP)/layout
gate_enables = $(check_env) SS_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	FF_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" OPENROAD=$(OPENROAD) python3 scripts/gate_enables.py
lp-gate-enables:
	@$(gate_enables) $(LP_GATE_ENABLES_LAYOUT) $(LP)/gate_enables --gates lp/clock_gates.json \
	  --constraints constraints/lp --table $(LP)/gate_enables/table.rst

# the same read must fail on a gate list that names a gate the netlist does not have
LP_GATE_ENABLES_FAILS := $(LP)/gate_enables/fails
lp-gate-enables-fails:
	@rm -rf $(LP_GATE_ENABLES_FAILS) && mkdir -p $(LP_GATE_ENABLES_FAILS)
	@sed 's/"u_taps\.u_gate_copy"/"u_taps.u_gate_absent"/' lp/clock_gates.json > $(LP_GATE_ENABLES_FAILS)/gates.json
	@grep -q '"u_taps.u_gate_absent"' $(LP_GATE_ENABLES_FAILS)/gates.json
	@if $(gate_enables) $(LP_GATE_ENABLES_LAYOUT) $(LP_GATE_ENABLES_FAILS) --gates $(LP_GATE_ENABLES_FAILS)/gates.json \
	  --constraints constraints/lp --modes func --corners SS > $(LP_GATE_ENABLES_FAILS)/run.log 2>&1; then \
	  cat $(LP_GATE_ENABLES_FAILS)/run.log; echo "gate enables: a gate list with a missing gate passed"; exit 1; \
	fi; \
	grep -h "FAIL.*u_taps\.u_gate_absent.*no such instance" $(LP_GATE_ENABLES_FAILS)/run.log || \
	  { cat $(LP_GATE_ENABLES_FAILS)/run.log; echo "gate enables: the read failed, but not on the missing gate"; exit 1; }

# the hand-off read's failing twins on release 1.5.1's views
.PHONY: lp-handoff-check-fails lp-handoff-check-exceptions-fails
lp_handoff_twin = HANDOFF_VIEWS_DIR=$(LP)/layout/views HANDOFF_TWIN_VIEWS= HANDOFF_TWIN_DIR=$(LP) \
	HANDOFF_REPORT=$(LP_HANDOFF_REPORT)
lp-handoff-check-fails:
	@$(MAKE) --no-print-directory handoff-check-fails $(lp_handoff_twin)

lp-handoff-check-exceptions-fails:
	@$(MAKE) --no-print-directory handoff-check-exceptions-fails $(lp_handoff_twin)

# every register clock pin clocked with a rising edge in shift, and no endpoint unconstrained, on the
# delivered netlist, SPEF and shift constraints. The -fails target holds scan_en high at the port, as
# release 1.2's shift constraints do, which stops scan_clk at the group gates, and must fail.
shift_clocks = TECH_LEF="$(call orfs_value,TECH_LEF)" \
	KIT_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	KIT_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" $(OPENROAD) -no_splash -no_init -exit scripts/check_shift_clocks.tcl
lp-shift-clocks:
	@mkdir -p $(LP)/shift_clocks
	@SHIFT_VIEWS=$(LP)/layout/views SHIFT_SDC=$(LP)/layout/views/txeq_shift.sdc $(shift_clocks) \
	  > $(LP)/shift_clocks/check.log 2>&1; status=$$?; grep "^shift clocks:" $(LP)/shift_clocks/check.log; exit $$status

lp-shift-clocks-fails:
	@mkdir -p $(LP)/shift_clocks
	@{ cat $(LP)/layout/views/txeq_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(LP)/shift_clocks/held_scan_en.sdc
	@if SHIFT_VIEWS=$(LP)/layout/views SHIFT_SDC=$(LP)/shift_clocks/held_scan_en.sdc $(shift_clocks) \
	  > $(LP)/shift_clocks/fails.log 2>&1; then \
	  grep "^shift clocks:" $(LP)/shift_clocks/fails.log; echo "shift clocks: passed with scan_en held high"; exit 1; \
	fi; \
	grep "^shift clocks: [0-9]* register clock pins, 0 without a clock, [1-9][0-9]* without a rising edge" \
	  $(LP)/shift_clocks/fails.log || { tail -5 $(LP)/shift_clocks/fails.log; \
	  echo "shift clocks: failed, but not on the gated clock pins"; exit 1; }

# wall time of each step of the hand-off read's flat timing in shift at SS, on release 1.5's views and on
# release 1.2's (ECO 1's), side by side; each read stops at the check's own limit of 30 minutes
HANDOFF_TIMES_LIMIT ?= 1800
lp-handoff-times: lp eco1
	@mkdir -p $(LP)/handoff_times
	@$(handoff_env) python3 scripts/handoff_times.py $(LP)/layout/views $(LP)/handoff_times/lp shift ss \
	  $(HANDOFF_TIMES_LIMIT) > $(LP)/handoff_times/lp_shift_ss.txt 2>&1 & lp=$$!; \
	$(handoff_env) python3 scripts/handoff_times.py $(ECO1)/layout/views $(LP)/handoff_times/eco1 shift ss \
	  $(HANDOFF_TIMES_LIMIT) > $(LP)/handoff_times/eco1_shift_ss.txt 2>&1 & eco1=$$!; \
	status=0; wait $$lp || status=1; wait $$eco1 || status=1; \
	cat $(LP)/handoff_times/lp_shift_ss.txt $(LP)/handoff_times/eco1_shift_ss.txt; exit $$status

# release 1.5's power by kind, class, unit, register group and macro clock pin, from its sign-off run,
# beside release 1.2's from a power run of ECO 1's configuration
lp-power-table:
	python3 scripts/power_table.py build/signoff/txeq_lp $(LP)/layout/final.v --groups lp/clock_gates.json \
	  --title "release 1.5" --out $(LP)/power_table.rst

# release 1.5's clock gates against release 1.2's loads and port enables, on every run of the locked
# bench and of the focused bench in tests/gating/, both releases with the same seed
.PHONY: lp-edge-check lp-edge-check-fails
lp-edge-check: lp-sources eco1-sources
	@bash tests/gating/run.sh

lp-edge-check-fails: lp-sources eco1-sources
	@bash tests/gating/run.sh --self-test

# release 1.6, the low-power 1400 grade: release 1.5's RTL (ECO 1's sources with release 1.5's patch,
# and a gate list patch of its own where lp1400/ holds one) with the grade's clocks and budgets, in
# release 1.1's outline, built under build/lp1400 by its own flow variant and constraints
LP1400 := build/lp1400
LP1400_JSON := lp1400/txeq_1400_lp.json
LP1400_PATCHES := $(LP_PATCHES) $(sort $(wildcard lp1400/*.patch))
LP1400_MAKE = $(MAKE) --no-print-directory BUILD=$(LP1400)/layout DESIGN_JSON=$(LP1400_JSON) FLOW_DIR=flow/lp1400 \
	CONSTRAINTS_DIR=constraints/lp1400

.PHONY: lp1400-sources lp1400 lp1400-synth lp1400-floorplan lp1400-place lp1400-cts lp1400-grt lp1400-route \
        lp1400-final
lp1400-sources:
	@mkdir -p $(LP1400)
	@new=$$(mktemp -d $(LP1400)/src.XXXXXX); \
	cp -r rtl model tb macros $$new/; \
	for patch in $(LP1400_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	if [ -f lp1400/txeq_far_flops_1400_lp.svh ]; then cp lp1400/txeq_far_flops_1400_lp.svh $$new/tb/txeq_far_flops.svh; fi; \
	if [ -d $(LP1400)/src ] && diff -r -q $(LP1400)/src $$new > /dev/null; then \
	  rm -rf $$new; \
	else \
	  rm -rf $(LP1400)/src; mv $$new $(LP1400)/src; chmod 755 $(LP1400)/src; echo "lp1400 sources changed"; \
	fi

lp1400-synth lp1400-floorplan lp1400-place lp1400-cts lp1400-grt lp1400-route lp1400-final: lp1400-%: lp1400-sources
	@$(LP1400_MAKE) $*

lp1400: lp1400-sources
	@$(LP1400_MAKE) gds views picture

# release 1.6's synthesized netlist against release 1.2's RTL with the gates read as load enables, and
# its macro wrappers against release 1.2's
LP1400_AGAINST_NETLIST ?= $(LP1400)/layout/synth.v
.PHONY: lp1400-against-release
lp1400-against-release: lp1400-sources eco1-sources
	@$(LP1400_MAKE) against-release against-release-wrappers AGAINST_NETLIST=$(LP1400_AGAINST_NETLIST) \
	  WRAPPER_SOURCES=$(LP1400)/src EQUIVALENCE_DIR=$(LP1400)/equivalence_release

# release 1.6's sign-off, the project's checks on its final layout and the read of its hand-off
.PHONY: lp1400-signoff lp1400-own-checks lp1400-equivalence lp1400-check lp1400-netlist-pulses lp1400-far-flops \
        lp1400-handoff-check lp1400-lef-check lp1400-power-table lp1400-handoff-times lp1400-gate-enables \
        lp1400-gate-enables-fails lp1400-shift-clocks lp1400-shift-clocks-fails lp1400-handoff-check-fails \
        lp1400-handoff-check-exceptions-fails
lp1400_check_files = TIMING_DEF=$(LP1400)/layout/final.def TIMING_SPEF=$(LP1400)/layout/views/txeq.spef \
	LAYOUT_DEF=$(LP1400)/layout/final.def FLOORPLAN_DEF=$(LP1400)/layout/floorplan.def CHECKS=$(LP1400)/checks

lp1400-signoff: lp1400
	@status=0; \
	signoff run signoff/txeq_1400_lp.toml || status=1; \
	$(MAKE) --no-print-directory lp1400-own-checks || status=1; \
	$(MAKE) --no-print-directory lp1400-handoff-check || status=1; \
	exit $$status

lp1400-equivalence: lp1400-sources
	@$(LP1400_MAKE) equivalence EQUIVALENCE_LAYOUT=$(LP1400)/layout/final.def EQUIVALENCE_DIR=$(LP1400)/equivalence \
	  REFERENCE_NETLIST=$(LP1400)/layout/synth.v

# release 1.1's outline, which the floorplan check holds by default
lp1400-check: lp1400-sources
	@$(LP1400_MAKE) check-final

lp1400-lef-check: $(ECO1_VIEWS_DIR)/txeq.lef
	@test -f $(LP1400)/layout/views/txeq.lef || { echo "lef: no release 1.6 LEF $(LP1400)/layout/views/txeq.lef"; exit 1; }
	python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(LP1400)/layout/views/txeq.lef

lp1400-own-checks: lp1400
	@status=0; \
	$(MAKE) --no-print-directory lp1400-equivalence || { echo "own check equivalence failed"; status=1; }; \
	$(MAKE) --no-print-directory lp1400-against-release || { echo "own check lp1400-against-release failed"; status=1; }; \
	for target in check-clock-tree check-gating check-slvt check-utilization check-bands check-final; do \
	  $(LP1400_MAKE) $$target $(lp1400_check_files) || { echo "own check $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory lp1400-lef-check || { echo "own check lp1400-lef-check failed"; status=1; }; \
	TX_PS=714 FB_PS=1071 OCC_OUT=$(LP1400)/occ bash tests/occ/run.sh || status=1; \
	XSTATE_OUT=$(LP1400)/xstate bash tests/xstate/run.sh --rtl $(LP1400)/src/rtl || status=1; \
	SCAN_OUT=$(LP1400)/scan bash tests/scan/run.sh $(LP1400)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory lp1400-netlist-pulses || status=1; \
	for target in lp1400-shift-clocks lp1400-shift-clocks-fails lp1400-gate-enables lp1400-gate-enables-fails; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

lp1400-netlist-pulses: lp1400-sources
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) DESIGN_JSON=$(LP1400_JSON) \
	CONSTRAINTS_DIR=constraints/lp1400 FAR_FLOPS_FILE=lp1400/txeq_far_flops_1400_lp.svh NETLIST_OUT=$(LP1400)/netlist \
	NETLIST=$(CURDIR)/$(LP1400)/layout/final.v DEF=$(CURDIR)/$(LP1400)/layout/final.def \
	SPEF=$(CURDIR)/$(LP1400)/layout/final.spef bash tests/netlist/run.sh

# the committed far-flop list of release 1.6, ungated sinks only as for release 1.5
lp1400-far-flops: lp1400-sources
	@mkdir -p $(LP1400)/checks
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" DEF=$(CURDIR)/$(LP1400)/layout/final.def \
	SPEF=$(CURDIR)/$(LP1400)/layout/final.spef SDC=constraints/lp1400/txeq_func.sdc CORNER=SS \
	INCLUDE=lp1400/txeq_far_flops_1400_lp.svh $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl \
	  > $(LP1400)/checks/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(LP1400)/checks/far_flops.log; \
	exit $$status

# release 1.6's views against its own sign-off report, with release 1.2's pin table and the grade's
# chip lines
LP1400_HANDOFF_REPORT ?= build/signoff/txeq_1400_lp/report.json
lp1400-handoff-check: lp1400
	@$(handoff_env) python3 scripts/handoff_check.py $(LP1400)/layout/views $(LP1400)/handoff $(LP1400_HANDOFF_REPORT) \
	  doc/integration_pins.rst $(G1400_HANDOFF_LINES)

lp1400_handoff_twin = HANDOFF_VIEWS_DIR=$(LP1400)/layout/views HANDOFF_TWIN_VIEWS= HANDOFF_TWIN_DIR=$(LP1400) \
	HANDOFF_REPORT=$(LP1400_HANDOFF_REPORT) HANDOFF_LINES=$(G1400_HANDOFF_LINES) HANDOFF_RESET_BOUND=1071.000
lp1400-handoff-check-fails:
	@$(MAKE) --no-print-directory handoff-check-fails $(lp1400_handoff_twin)

lp1400-handoff-check-exceptions-fails:
	@$(MAKE) --no-print-directory handoff-check-exceptions-fails $(lp1400_handoff_twin)

# setup and hold at release 1.6's clock gates, as for release 1.5
LP1400_GATES ?= lp/clock_gates.json
lp1400-gate-enables:
	@$(gate_enables) $(LP1400)/layout $(LP1400)/gate_enables --gates $(LP1400_GATES) \
	  --constraints constraints/lp1400 --table $(LP1400)/gate_enables/table.rst

LP1400_GATE_ENABLES_FAILS := $(LP1400)/gate_enables/fails
lp1400-gate-enables-fails:
	@rm -rf $(LP1400_GATE_ENABLES_FAILS) && mkdir -p $(LP1400_GATE_ENABLES_FAILS)
	@sed 's/"u_taps\.u_gate_copy"/"u_taps.u_gate_absent"/' $(LP1400_GATES) > $(LP1400_GATE_ENABLES_FAILS)/gates.json
	@grep -q '"u_taps.u_gate_absent"' $(LP1400_GATE_ENABLES_FAILS)/gates.json
	@if $(gate_enables) $(LP1400)/layout $(LP1400_GATE_ENABLES_FAILS) --gates $(LP1400_GATE_ENABLES_FAILS)/gates.json \
	  --constraints constraints/lp1400 --modes func --corners SS > $(LP1400_GATE_ENABLES_FAILS)/run.log 2>&1; then \
	  cat $(LP1400_GATE_ENABLES_FAILS)/run.log; echo "gate enables: a gate list with a missing gate passed"; exit 1; \
	fi; \
	grep -h "FAIL.*u_taps\.u_gate_absent.*no such instance" $(LP1400_GATE_ENABLES_FAILS)/run.log || \
	  { cat $(LP1400_GATE_ENABLES_FAILS)/run.log; echo "gate enables: the read failed, but not on the missing gate"; exit 1; }

lp1400-shift-clocks:
	@mkdir -p $(LP1400)/shift_clocks
	@SHIFT_VIEWS=$(LP1400)/layout/views SHIFT_SDC=$(LP1400)/layout/views/txeq_shift.sdc $(shift_clocks) \
	  > $(LP1400)/shift_clocks/check.log 2>&1; status=$$?; grep "^shift clocks:" $(LP1400)/shift_clocks/check.log; exit $$status

lp1400-shift-clocks-fails:
	@mkdir -p $(LP1400)/shift_clocks
	@{ cat $(LP1400)/layout/views/txeq_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(LP1400)/shift_clocks/held_scan_en.sdc
	@if SHIFT_VIEWS=$(LP1400)/layout/views SHIFT_SDC=$(LP1400)/shift_clocks/held_scan_en.sdc $(shift_clocks) \
	  > $(LP1400)/shift_clocks/fails.log 2>&1; then \
	  grep "^shift clocks:" $(LP1400)/shift_clocks/fails.log; echo "shift clocks: passed with scan_en held high"; exit 1; \
	fi; \
	grep "^shift clocks: [0-9]* register clock pins, 0 without a clock, [1-9][0-9]* without a rising edge" \
	  $(LP1400)/shift_clocks/fails.log || { tail -5 $(LP1400)/shift_clocks/fails.log; \
	  echo "shift clocks: failed, but not on the gated clock pins"; exit 1; }

# wall time of each step of the hand-off read's flat timing in shift at SS on release 1.6's views
lp1400-handoff-times: lp1400
	@mkdir -p $(LP1400)/handoff_times
	@$(handoff_env) python3 scripts/handoff_times.py $(LP1400)/layout/views $(LP1400)/handoff_times/lp1400 shift ss \
	  $(HANDOFF_TIMES_LIMIT) > $(LP1400)/handoff_times/lp1400_shift_ss.txt 2>&1; \
	status=$$?; cat $(LP1400)/handoff_times/lp1400_shift_ss.txt; exit $$status

# release 1.6's power by kind, class, unit, register group and macro clock pin, from its sign-off run
lp1400-power-table:
	python3 scripts/power_table.py build/signoff/txeq_1400_lp $(LP1400)/layout/final.v --groups $(LP1400_GATES) \
	  --title "release 1.6" --out $(LP1400)/power_table.rst
