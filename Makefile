PROJECT_DIR := $(CURDIR)

# one of the sign-off configurations: txeq, txeq_eco1, txeq_1400, txeq_1400_slot, txeq_lp, txeq_1400_lp
CONFIGURATION ?= txeq
CONFIGURATIONS := txeq txeq_eco1 txeq_1400 txeq_1400_slot txeq_lp txeq_1400_lp
ifeq ($(filter $(CONFIGURATION),$(CONFIGURATIONS)),)
$(error CONFIGURATION=$(CONFIGURATION) is none of $(CONFIGURATIONS))
endif

# the constraints choose the configuration's clocks and budgets by this variable
export TXEQ_CONFIGURATION := $(CONFIGURATION)

CONFIG_DIR := build/$(CONFIGURATION)
BUILD := $(CONFIG_DIR)/layout
SOURCES := $(CONFIG_DIR)/src
FLOW_DIR := flow/$(CONFIGURATION)
CONSTRAINTS_DIR := constraints
CHECKS ?= $(CONFIG_DIR)/checks

# inputs from other configurations, read as they stand
RELEASE_LAYOUT := build/txeq/layout
ECO1_JSON := eco/txeq_eco1.json
ECO1_SOURCES := build/txeq_eco1/src
ECO1_VIEWS_DIR := build/txeq_eco1/layout/views
GRADE_VIEWS_DIR := build/txeq_1400/layout/views

# defaults, which a configuration below may change
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
PATCHES :=
RTL_DIR := rtl
FAR_FLOPS := tb/txeq_far_flops.svh
BENCH_FAR_FLOPS :=
TX_PS := 833
FB_PS := 1250
PIN_TABLE :=
HANDOFF_PINS := doc/integration_pins.rst
HANDOFF_LINES := doc/integration_exceptions.sdc
HANDOFF_RESET_BOUND := 1250.000
FLOORPLAN_CHECK := check-final
PROVED_LAYOUT := $(BUILD)/final.def
NETLIST_SPEF := $(BUILD)/final.spef
SYNTH_NETLIST := $(BUILD)/synth.v
EXTRA_FLOORPLAN_SCRIPTS :=
EXTRA_PLACE_SCRIPTS :=
LAYOUT_CHECKS := check-clock-tree check-gating check-slvt check-utilization
TEST_CHECKS := occ xstate lms-status link-reset scan netlist-pulses
REPORT_CHECKS := handoff-check

# release 1.1, built from rtl/ as released
ifeq ($(CONFIGURATION),txeq)
DESIGN_JSON := design.json
PIN_TABLE := doc/integration_pins.rst
FLOORPLAN_CHECK := check
PROVED_LAYOUT := $(BUILD)/place.def
OWN_CHECKS := equivalence $(LAYOUT_CHECKS) $(FLOORPLAN_CHECK) $(TEST_CHECKS)
endif

# release 1.2: ECO 1 on release 1.1's routed database, with release 1.1's flow settings and views
ifeq ($(CONFIGURATION),txeq_eco1)
DESIGN_JSON := eco/txeq_eco1.json
PATCHES := $(ECO_PATCHES)
ECO_START := $(RELEASE_LAYOUT)
FLOW_DIR := flow/txeq
SYNTH_NETLIST := $(CONFIG_DIR)/synth.v
NETLIST_SPEF := $(BUILD)/views/txeq.spef
TIMING_DEF := $(BUILD)/final.def
TIMING_SPEF := $(BUILD)/views/txeq.spef
LAYOUT_DEF := $(BUILD)/final.def
EQUIVALENCE_LAYOUT := $(BUILD)/final.def
FLOORPLAN_DEF := $(ECO_START)/floorplan.def
UTILIZATION_PATCH := $(CONFIG_DIR)/patch/patch.json
OWN_CHECKS := equivalence $(LAYOUT_CHECKS) $(FLOORPLAN_CHECK) $(TEST_CHECKS)
endif

# release 1.3: the 1400 grade in an outline of its own
ifeq ($(CONFIGURATION),txeq_1400)
DESIGN_JSON := g1400/txeq_1400.json
PATCHES := $(ECO_PATCHES) $(sort $(wildcard g1400/*.patch))
BENCH_FAR_FLOPS := g1400/txeq_far_flops.svh
FAR_FLOPS := g1400/txeq_far_flops.svh
TX_PS := 714
FB_PS := 1071
PIN_TABLE := doc/integration_pins_1400.rst
HANDOFF_PINS := doc/integration_pins_1400.rst
HANDOFF_LINES := doc/integration_exceptions_1400.sdc
HANDOFF_RESET_BOUND := 1071.000
EXTRA_PLACE_SCRIPTS := bands.tcl
OWN_CHECKS := equivalence $(LAYOUT_CHECKS) check-bands $(FLOORPLAN_CHECK) $(TEST_CHECKS)
# the grade's outline, frozen with its RTL, which the floorplan check holds
export FROZEN_DIE := 0 0 156.816 99.63
export FROZEN_CORE := 2.16 2.16 154.656 97.47
endif

# release 1.4: the 1400 grade in release 1.2's slot, with the grade's sources and release 1.1's pins
ifeq ($(CONFIGURATION),txeq_1400_slot)
DESIGN_JSON := g1400/txeq_1400_slot.json
PATCHES := $(ECO_PATCHES) $(sort $(wildcard g1400/*.patch))
BENCH_FAR_FLOPS := g1400/txeq_far_flops.svh
FAR_FLOPS := g1400/txeq_far_flops_slot.svh
TX_PS := 714
FB_PS := 1071
HANDOFF_LINES := doc/integration_exceptions_1400.sdc
HANDOFF_RESET_BOUND := 1071.000
EXTRA_FLOORPLAN_SCRIPTS := rail_rows.tcl
EXTRA_PLACE_SCRIPTS := bands.tcl
OWN_CHECKS := equivalence $(LAYOUT_CHECKS) check-bands $(FLOORPLAN_CHECK) lef-check lef-check-fails $(TEST_CHECKS)
endif

# release 1.5.1: ECO 1's sources with the clock gates of lp/lp_rtl.patch, in release 1.2's slot
ifeq ($(CONFIGURATION),txeq_lp)
DESIGN_JSON := lp/txeq_lp.json
PATCHES := $(ECO_PATCHES) lp/lp_rtl.patch
BENCH_FAR_FLOPS := $(wildcard lp/txeq_far_flops_lp.svh)
FAR_FLOPS := lp/txeq_far_flops_lp.svh
GATE_LIST := lp/clock_gates.json
POWER_TITLE := release 1.5
HANDOFF_TIMES_BESIDE := txeq_eco1
EXTRA_FLOORPLAN_SCRIPTS := rail_rows.tcl
EXTRA_PLACE_SCRIPTS := bands.tcl
OWN_CHECKS := equivalence against-release $(LAYOUT_CHECKS) check-bands $(FLOORPLAN_CHECK) lef-check edge-check \
              $(TEST_CHECKS) shift-clocks shift-clocks-fails gate-enables gate-enables-fails
REPORT_CHECKS := handoff-check power-table
endif

# release 1.6: release 1.5.1's RTL at the 1400 grade's clocks, in release 1.2's slot
ifeq ($(CONFIGURATION),txeq_1400_lp)
DESIGN_JSON := lp1400/txeq_1400_lp.json
PATCHES := $(ECO_PATCHES) lp/lp_rtl.patch $(sort $(wildcard lp1400/*.patch))
BENCH_FAR_FLOPS := $(wildcard lp1400/txeq_far_flops_1400_lp.svh)
FAR_FLOPS := lp1400/txeq_far_flops_1400_lp.svh
TX_PS := 714
FB_PS := 1071
GATE_LIST := lp/clock_gates.json
POWER_TITLE := release 1.6
HANDOFF_LINES := doc/integration_exceptions_1400.sdc
HANDOFF_RESET_BOUND := 1071.000
EXTRA_FLOORPLAN_SCRIPTS := rail_rows.tcl
EXTRA_PLACE_SCRIPTS := bands.tcl
OWN_CHECKS := equivalence against-release $(LAYOUT_CHECKS) check-bands $(FLOORPLAN_CHECK) lef-check \
              $(TEST_CHECKS) shift-clocks shift-clocks-fails gate-enables gate-enables-fails
REPORT_CHECKS := handoff-check power-table
endif

ifneq ($(PATCHES),)
RTL_DIR := $(SOURCES)/rtl
endif

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS := $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

include tools/flow.mk
include tools/views.mk

# make alone rebuilds every result: each stage to GDS, the hand-off views and the picture
.DEFAULT_GOAL := all
.PHONY: all
all: gds views picture

.PHONY: sources synth final gds views pin-table handoff-check handoff-check-fails handoff-check-exceptions-fails \
        check check-final picture signoff configuration-signoff own-checks report-checks eco1-sources clean FORCE
.DELETE_ON_ERROR:
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# the patched copy of the RTL, model, bench and macro models, replaced only when its content changes
sources:
ifneq ($(PATCHES),)
	@mkdir -p $(CONFIG_DIR)
	@new=$$(mktemp -d $(CONFIG_DIR)/src.XXXXXX); \
	cp -r rtl model tb macros $$new/; \
	for patch in $(PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	$(if $(BENCH_FAR_FLOPS),cp $(BENCH_FAR_FLOPS) $$new/tb/txeq_far_flops.svh;) \
	if [ -d $(SOURCES) ] && diff -r -q $(SOURCES) $$new > /dev/null; then \
	  rm -rf $$new; \
	else \
	  rm -rf $(SOURCES); mv $$new $(SOURCES); chmod 755 $(SOURCES); echo "$(CONFIGURATION) sources changed"; \
	fi
endif

# ECO 1's sources, which the proofs against release 1.2 and the edge comparison read
eco1-sources:
	@$(MAKE) --no-print-directory CONFIGURATION=txeq_eco1 sources

# a stage is redone when the content of its inputs changes: each .inputs file holds their hashes
# and is rewritten only when one differs. Files named in the argument are hashed but are no
# prerequisites.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE sources,$^) $(1); echo "$(TOOL_VERSIONS) $(THREADS) $(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

ifdef ECO_START
include tools/eco.mk
include tools/eco_synth.mk
else

# layout stages
.PHONY: floorplan place cts grt route eco image far-flops
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb

flow_scripts = $(foreach script,$(1),$(call flow_script,$(script)))

$(BUILD)/synth.inputs: sources $(DESIGN_JSON) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk $(FLOW_DIR)/config.mk FORCE
	$(call hash_inputs,$(RTL_FILES))
$(BUILD)/floorplan.inputs: $(BUILD)/synth.odb $(CONSTRAINTS) $(FLOW_DIR)/config.mk \
                           $(call flow_scripts,floorplan.tcl pin_plan.tcl pdn.tcl $(EXTRA_FLOORPLAN_SCRIPTS) scan.tcl) \
                           tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb $(FLOW_DIR)/config.mk \
                       $(call flow_scripts,scan.tcl report_density.tcl $(EXTRA_PLACE_SCRIPTS)) tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(CONSTRAINTS) $(FLOW_DIR)/config.mk \
                     $(call flow_scripts,cts.tcl modes.tcl report_port_skew.tcl) tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/grt.inputs: $(BUILD)/cts.odb $(CONSTRAINTS) $(FLOW_DIR)/config.mk \
                     $(call flow_scripts,global_route.tcl modes.tcl report_port_skew.tcl) tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/route.inputs: $(BUILD)/grt.odb $(FLOW_DIR)/config.mk tools/hooks.mk tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(CONSTRAINTS) $(FLOW_DIR)/config.mk $(call flow_scripts,eco.tcl modes.tcl) \
                     tools/flow.mk FORCE
	$(hash_inputs)
$(BUILD)/final.inputs: $(BUILD)/eco.odb $(CONSTRAINTS) $(FLOW_DIR)/config.mk \
                       $(call flow_scripts,final_report.tcl modes.tcl report_port_skew.tcl) tools/hooks.mk tools/flow.mk FORCE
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

image: $(BUILD)/place.odb
	$(call run_image,$(BUILD)/place.def,$(BUILD)/place.png)

# the committed list of far flops, rewritten from the final layout
far-flops: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	@$(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" DEF=$(CURDIR)/$(BUILD)/final.def \
	SPEF=$(CURDIR)/$(BUILD)/final.spef SDC=$(CONSTRAINTS_DIR)/txeq_func.sdc CORNER=SS INCLUDE=$(FAR_FLOPS) \
	  $(OPENROAD) -no_splash -exit scripts/far_clock_flops.tcl > $(CHECKS)/far_flops.log 2>&1; \
	status=$$?; \
	grep -h "^far flops:" $(CHECKS)/far_flops.log; \
	exit $$status

endif

# hand-off views: a Liberty model for each mode at each corner, one SDC for each mode, and one SPEF,
# since the kit has one set of extraction rules
CORNER_NAMES := ss tt ff
MODE_NAMES := func shift capture
MODELS := $(foreach mode,$(MODE_NAMES),$(CORNER_NAMES:%=$(BUILD)/views/txeq_$(mode)_%.lib))
VIEWS := $(BUILD)/views/txeq.gds $(BUILD)/views/txeq.lef $(BUILD)/views/txeq.v $(BUILD)/views/txeq.spef \
         $(MODE_NAMES:%=$(BUILD)/views/txeq_%.sdc) $(MODELS)
VIEW_SCRIPT = $(call flow_script,views.tcl)
views: $(VIEWS)

$(BUILD)/views/txeq.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/views/txeq.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
$(BUILD)/views/txeq.lef: $(BUILD)/final.odb $(VIEW_SCRIPT) tools/views.mk
	$(call run_view,lef,$@,,ss)
$(BUILD)/views/txeq.spef: $(BUILD)/final.odb $(VIEW_SCRIPT) tools/views.mk
	$(call run_view,spef,$@,,ss)
$(BUILD)/views/txeq_%.sdc: $(BUILD)/final.odb $(BUILD)/views/txeq.spef $(VIEW_SCRIPT) tools/views.mk $(CONSTRAINTS)
	$(call run_view,sdc,$@,$*,ss)

# a model is named by mode and corner, txeq_MODE_CORNER.lib
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))
$(MODELS): $(BUILD)/views/txeq_%.lib: $(BUILD)/final.odb $(BUILD)/views/txeq.spef $(VIEW_SCRIPT) tools/views.mk \
                                      $(CONSTRAINTS)
	$(call run_view,lib,$@,$(call model_mode,$*),$(call model_corner,$*))

# the outline and pin table of the integration notes, from the LEF abstract, for the configurations
# whose pins are their own
pin-table: $(BUILD)/views/txeq.lef scripts/pin_table.py
	@test -n "$(PIN_TABLE)" || { echo "pin-table: $(CONFIGURATION) has release 1.1's pins and no table of its own"; exit 1; }
	python3 scripts/pin_table.py $< $(PIN_TABLE)

# the README's picture of the routed block: cells coloured by unit, macros by role, the clock pins
KLAYOUT ?= klayout
picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$(BUILD)/final.def -rd image=$@ \
	  -rd lef_files="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" -r flow/picture.py

# the placed and the final layout against the floorplan targets and the flow's settings
check: $(BUILD)/place.odb
	$(call run_check,$(BUILD)/place.def)

check-final: $(BUILD)/final.odb
	$(call run_check,$(BUILD)/final.def)

# the views as the channel integrator reads them, in fresh OpenROAD sessions on the kit's files alone,
# against the figures of the configuration's sign-off run, with the chip lines of the integration notes
HANDOFF_REPORT ?= build/signoff/$(CONFIGURATION)/report.json
HANDOFF_JOBS ?= $(THREADS)
handoff_env = TECH_LEF="$(call orfs_value,TECH_LEF)" \
	KIT_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	SS_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" TT_LIB_FILES="$(call orfs_value,TYPICAL_LIB_FILES)" \
	FF_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" LAYER_MAP="$(call orfs_value,PLATFORM_DIR)/KLayout/asap7.lyt" \
	OPENROAD=$(OPENROAD) HANDOFF_JOBS=$(HANDOFF_JOBS)

handoff-check: $(VIEWS) $(HANDOFF_PINS) $(HANDOFF_LINES)
	@$(handoff_env) python3 scripts/handoff_check.py $(BUILD)/views $(CONFIG_DIR)/handoff $(HANDOFF_REPORT) \
	  $(HANDOFF_PINS) $(HANDOFF_LINES)

# the same reading must fail on a copy of the views whose LEF calls wave_valid wave_vld
HANDOFF_TWIN_DIR := $(CONFIG_DIR)/handoff_fails
handoff-check-fails: $(VIEWS) $(HANDOFF_PINS)
	@rm -rf $(HANDOFF_TWIN_DIR)
	@mkdir -p $(HANDOFF_TWIN_DIR)/views
	@for view in $(notdir $(VIEWS)); do ln -s $(CURDIR)/$(BUILD)/views/$$view $(HANDOFF_TWIN_DIR)/views/$$view; done
	@rm $(HANDOFF_TWIN_DIR)/views/txeq.lef
	@sed 's/\bwave_valid\b/wave_vld/' $(BUILD)/views/txeq.lef > $(HANDOFF_TWIN_DIR)/views/txeq.lef
	@if $(handoff_env) python3 scripts/handoff_check.py $(HANDOFF_TWIN_DIR)/views $(HANDOFF_TWIN_DIR)/work \
	    $(HANDOFF_REPORT) $(HANDOFF_PINS) $(HANDOFF_LINES) > $(HANDOFF_TWIN_DIR)/check.log 2>&1; then \
	  cat $(HANDOFF_TWIN_DIR)/check.log; echo "handoff-check-fails: FAIL, the check passed a renamed pin"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_TWIN_DIR)/check.log
	@grep -q "FAIL pin wave_vld" $(HANDOFF_TWIN_DIR)/check.log \
	  || { echo "handoff-check-fails: FAIL, the check failed but did not name the renamed pin"; exit 1; }
	@echo "handoff-check-fails: PASS, the check fails on the renamed pin"

# the same reading must fail with chip lines that lack the bound on tx_rst_n and fb_rst_n
HANDOFF_LINES_TWIN_DIR := $(CONFIG_DIR)/handoff_exceptions_fails
handoff-check-exceptions-fails: $(VIEWS) $(HANDOFF_PINS) $(HANDOFF_LINES)
	@rm -rf $(HANDOFF_LINES_TWIN_DIR)
	@mkdir -p $(HANDOFF_LINES_TWIN_DIR)
	@grep -v -- '-through $$txeq_resets' $(HANDOFF_LINES) > $(HANDOFF_LINES_TWIN_DIR)/lines.sdc
	@if $(handoff_env) python3 scripts/handoff_check.py $(BUILD)/views $(HANDOFF_LINES_TWIN_DIR)/work \
	    $(HANDOFF_REPORT) $(HANDOFF_PINS) $(HANDOFF_LINES_TWIN_DIR)/lines.sdc \
	    > $(HANDOFF_LINES_TWIN_DIR)/check.log 2>&1; then \
	  cat $(HANDOFF_LINES_TWIN_DIR)/check.log; \
	  echo "handoff-check-exceptions-fails: FAIL, the check passed chip lines without the reset bound"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_LINES_TWIN_DIR)/check.log
	@grep -q "FAIL func at SS: tx_rst_n to fb_clk (setup): the block's constraints give bound $(HANDOFF_RESET_BOUND) ps" \
	    $(HANDOFF_LINES_TWIN_DIR)/check.log \
	  || { echo "handoff-check-exceptions-fails: FAIL, the check failed but did not name the reset path"; exit 1; }
	@echo "handoff-check-exceptions-fails: PASS, the check fails on chip lines without the reset bound"

# wall time of each step of the hand-off read's flat timing in shift at SS, on the configuration's views
# and, for release 1.5.1, on release 1.2's beside them; each read stops at the check's own limit of 30 minutes
HANDOFF_TIMES_LIMIT ?= 1800
handoff_times = $(handoff_env) python3 scripts/handoff_times.py build/$(1)/layout/views $(CONFIG_DIR)/handoff_times/$(1) \
	shift ss $(HANDOFF_TIMES_LIMIT) > $(CONFIG_DIR)/handoff_times/$(1)_shift_ss.txt 2>&1
.PHONY: handoff-times
handoff-times: $(VIEWS)
	@mkdir -p $(CONFIG_DIR)/handoff_times
	@status=0; \
	$(call handoff_times,$(CONFIGURATION)) & own=$$!; \
	$(foreach name,$(HANDOFF_TIMES_BESIDE),$(call handoff_times,$(name)) & other=$$!; wait $$other || status=1;) \
	wait $$own || status=1; \
	cat $(foreach name,$(CONFIGURATION) $(HANDOFF_TIMES_BESIDE),$(CONFIG_DIR)/handoff_times/$(name)_shift_ss.txt); \
	exit $$status

# the project's checks of the configuration's final layout, each run even where one before it fails
signed_layout = TIMING_DEF=$(BUILD)/final.def TIMING_SPEF=$(BUILD)/views/txeq.spef LAYOUT_DEF=$(BUILD)/final.def \
	EQUIVALENCE_LAYOUT=$(PROVED_LAYOUT)
own-checks: gds views
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(signed_layout) || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# the checks that read the configuration's sign-off report
report-checks: $(REPORT_CHECKS)

# one configuration's sign-off, its own checks and the hand-off read
signoff_run = TXEQ_CONFIGURATION=$(1) signoff run signoff/$(1).toml
configuration-signoff: all
	@status=0; \
	$(call signoff_run,$(CONFIGURATION)) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# every configuration from the committed files: release 1.1, ECO 1 on it and release 1.5.1 in one lane,
# the 1400 grade in its own outline, then in the release's slot and then release 1.6 in the other.
# Each configuration's sign-off runs alone, while the project's checks and the hand-off read of the
# configuration signed off before it run alongside, each check even where one before it fails. The
# own checks of releases 1.5.1 and 1.6 need no sign-off report, so they run beside their sign-off.
make_checks = $(MAKE) --no-print-directory -k CONFIGURATION=$(1)
signoff:
	@mkdir -p build/logs
	@status=0; \
	{ $(MAKE) --no-print-directory CONFIGURATION=txeq gds views && \
	  $(MAKE) --no-print-directory CONFIGURATION=txeq_eco1 all && \
	  $(MAKE) --no-print-directory CONFIGURATION=txeq_lp all; } > build/logs/build_release.log 2>&1 & \
	release=$$!; \
	{ $(MAKE) --no-print-directory CONFIGURATION=txeq_1400 all && \
	  $(MAKE) --no-print-directory CONFIGURATION=txeq_1400_slot all && \
	  $(MAKE) --no-print-directory CONFIGURATION=txeq_1400_lp all; } > build/logs/build_1400.log 2>&1 & \
	grade=$$!; \
	wait $$release || { status=1; echo "release 1.1, ECO 1 or release 1.5.1 did not build"; tail -20 build/logs/build_release.log; }; \
	wait $$grade || { status=1; echo "the 1400 grade, the slot grade or release 1.6 did not build"; tail -20 build/logs/build_1400.log; }; \
	$(call signoff_run,txeq) || status=1; \
	$(call make_checks,txeq) own-checks report-checks > build/logs/checks_txeq.log 2>&1 & \
	checks=$$!; \
	$(call signoff_run,txeq_eco1) || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_txeq.log; \
	$(call make_checks,txeq_eco1) own-checks report-checks > build/logs/checks_txeq_eco1.log 2>&1 & \
	checks=$$!; \
	$(call signoff_run,txeq_1400) || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_txeq_eco1.log; \
	$(call make_checks,txeq_1400) own-checks report-checks > build/logs/checks_txeq_1400.log 2>&1 & \
	checks=$$!; \
	$(call signoff_run,txeq_1400_slot) || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_txeq_1400.log; \
	$(call make_checks,txeq_1400_slot) own-checks report-checks > build/logs/checks_txeq_1400_slot.log 2>&1 & \
	checks=$$!; \
	$(call make_checks,txeq_lp) own-checks > build/logs/checks_txeq_lp.log 2>&1 & \
	lp_checks=$$!; \
	$(call signoff_run,txeq_lp) || status=1; \
	wait $$checks || status=1; \
	cat build/logs/checks_txeq_1400_slot.log; \
	$(call make_checks,txeq_lp) -j 2 report-checks > build/logs/reports_txeq_lp.log 2>&1 & \
	lp_reports=$$!; \
	$(call make_checks,txeq_1400_lp) own-checks > build/logs/checks_txeq_1400_lp.log 2>&1 & \
	lp1400_checks=$$!; \
	$(call signoff_run,txeq_1400_lp) || status=1; \
	wait $$lp_reports || status=1; \
	cat build/logs/reports_txeq_lp.log; \
	wait $$lp_checks || status=1; \
	cat build/logs/checks_txeq_lp.log; \
	$(call make_checks,txeq_1400_lp) -j 2 report-checks || status=1; \
	wait $$lp1400_checks || status=1; \
	cat build/logs/checks_txeq_1400_lp.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

include tools/checks.mk
