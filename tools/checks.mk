# the layouts that the checks read; the timing checks take a SPEF once the design is routed
EQUIVALENCE_LAYOUT ?= $(BUILD)/place.def
EQUIVALENCE_DIR ?= $(CONFIG_DIR)/equivalence
TIMING_DEF ?= $(BUILD)/cts.def
TIMING_SPEF ?=
LAYOUT_DEF ?= $(BUILD)/cts.def
FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
UTILIZATION_PATCH ?=

.PHONY: equivalence equivalence-fails checks check-clock-tree check-gating check-slvt check-utilization \
        check-bands check-bands-fails lef-check lef-check-fails against-release against-release-fails \
        edge-check edge-check-fails gate-enables gate-enables-fails shift-clocks shift-clocks-fails \
        power-table netlist-pulses netlist-pulses-fails occ xstate xstate-fails scan scan-fails \
        lms-status lms-status-fails link-reset link-reset-fails

checks: check-clock-tree check-gating check-slvt check-utilization

# A check names the database of the DEF that it reads as its prerequisite. A layout of another
# configuration has no rule here, so it is read as it stands and must have been built.

eqcheck_env = SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	SYNTH_KEEP_CONSTANT_REGISTERS="$(call orfs_value,SYNTH_KEEP_CONSTANT_REGISTERS)" \
	SYNTH_DRAWS="$(call orfs_value,SYNTH_DRAWS)" \
	SYNTH_GOAL="$(call orfs_value,SYNTH_GOAL)"

# equivalence of the stitched netlist of a layout with the RTL, through the synthesized netlist
equivalence: $(EQUIVALENCE_LAYOUT:.def=.odb)
	@$(eqcheck_env) DESIGN_JSON=$(DESIGN_JSON) REFERENCE_NETLIST=$(SYNTH_NETLIST) EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) \
	tools/eqcheck/run.sh $(EQUIVALENCE_LAYOUT)

# the same proof must find one gate of the layout changed
equivalence-fails: $(EQUIVALENCE_LAYOUT:.def=.odb)
	@$(eqcheck_env) DESIGN_JSON=$(DESIGN_JSON) REFERENCE_NETLIST=$(SYNTH_NETLIST) \
	EQUIVALENCE_DIR=$(CONFIG_DIR)/equivalence_fails tools/eqcheck/run.sh $(EQUIVALENCE_LAYOUT) --self-test

check_env = PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	LEF_FILES="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)"

# one OpenROAD session for each mode and corner, as sign-off reads them. Arguments: script, modes,
# corners, prefix of its lines.
define run_timing_check
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in $(2); do \
	  for corner in $(3); do \
	    if [ $$corner = SS ]; then libs="$(call orfs_value,SLOW_LIB_FILES)"; else libs="$(call orfs_value,FAST_LIB_FILES)"; fi; \
	    log=$(CHECKS)/$(1)_$${mode}_$$corner.log; \
	    $(check_env) LIB_FILES="$$libs" DEF=$(TIMING_DEF) SPEF="$(TIMING_SPEF)" SDC=$(CONSTRAINTS_DIR)/txeq_$$mode.sdc \
	      CORNER=$$corner REPORT=$(CHECKS)/$(1)_$${mode}_$$corner.rpt \
	      $(OPENROAD) -no_splash -exit scripts/$(1).tcl > $$log 2>&1; \
	    result=$$?; \
	    grep -h "^layout:\|^$(4):" $$log; \
	    if [ $$result != 0 ]; then status=1; echo "$(4): $$mode $$corner failed, log $$log"; fi; \
	  done; \
	done; \
	exit $$status
endef

check-clock-tree: $(TIMING_DEF:.def=.odb)
	$(call run_timing_check,check_clock_tree,func,SS FF,clock tree)

check-gating: $(TIMING_DEF:.def=.odb)
	$(call run_timing_check,check_clock_gating,func shift capture,SS FF,clock gating)

# one OpenROAD session on a layout. Arguments: script, DEF, prefix of its lines, more environment.
define run_layout_check
	@mkdir -p $(CHECKS)
	@$(check_env) $(4) DEF=$(2) $(OPENROAD) -no_splash -exit scripts/$(1).tcl > $(CHECKS)/$(1).log 2>&1; \
	status=$$?; \
	grep -h "^$(3):" $(CHECKS)/$(1).log; \
	if [ $$status != 0 ]; then echo "$(3): failed, log $(CHECKS)/$(1).log"; fi; \
	exit $$status
endef

check-slvt: $(LAYOUT_DEF:.def=.odb)
	$(call run_layout_check,check_slvt,$(LAYOUT_DEF),slvt)

# an ECO's starting utilization is that of the floorplan it started from with the cells of its patch
check-utilization: $(FLOORPLAN_DEF:.def=.odb)
	$(call run_layout_check,check_start_utilization,$(FLOORPLAN_DEF),utilization,PATCH=$(UTILIZATION_PATCH))

# the 1400 grade's datapath bands and formatter placement on a layout. Release 1.1 does not place its
# datapath in bands, so its layout (final, or placed in CI) must fail the same check on both equalizers
# and formatter A.
BANDS_FAILS_DEF ?= $(RELEASE_LAYOUT)/final.def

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

# a LEF abstract in release 1.2's slot must equal release 1.2's (ECO 1's views) in size and in every
# signal and supply pin shape, and the same comparison must fail on release 1.3's LEF
lef-check:
	@test -f $(ECO1_VIEWS_DIR)/txeq.lef || { echo "lef: no release 1.2 LEF $(ECO1_VIEWS_DIR)/txeq.lef"; exit 1; }
	@test -f $(BUILD)/views/txeq.lef || { echo "lef: no $(CONFIGURATION) LEF $(BUILD)/views/txeq.lef"; exit 1; }
	python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(BUILD)/views/txeq.lef

lef-check-fails:
	@test -f $(ECO1_VIEWS_DIR)/txeq.lef || { echo "lef: no release 1.2 LEF $(ECO1_VIEWS_DIR)/txeq.lef"; exit 1; }
	@test -f $(GRADE_VIEWS_DIR)/txeq.lef || { echo "lef: no release 1.3 LEF $(GRADE_VIEWS_DIR)/txeq.lef"; exit 1; }
	@mkdir -p $(CHECKS)
	@python3 scripts/check_lef_abstract.py $(ECO1_VIEWS_DIR)/txeq.lef $(GRADE_VIEWS_DIR)/txeq.lef \
	  > $(CHECKS)/lef_fails.log 2>&1; \
	status=$$?; \
	tail -1 $(CHECKS)/lef_fails.log; \
	if [ $$status != 1 ] || ! grep -q "^lef: FAIL SIZE" $(CHECKS)/lef_fails.log; then \
	  echo "lef-check-fails: FAIL, the comparison did not fail on release 1.3's outline (exit $$status)"; exit 1; \
	fi
	@echo "lef-check-fails: PASS, the comparison fails on release 1.3's LEF"

# The gated RTL's synthesized netlist against release 1.2's RTL, each group gate read as a load
# enable and the macro gates as buffers, and each macro wrapper with its model against release 1.2's,
# its gate read as the memory's enable. With the configuration's own proof of that netlist against
# its RTL this chains the two RTLs. The -fails target proves a copy with a group gate that misses a
# load and a macro gate that misses writes, and passes only if both proofs find them.
AGAINST_NETLIST ?= $(BUILD)/synth.v
AGAINST_DIR := $(CONFIG_DIR)/equivalence_release
MACRO_GATES := u_(ref|prof)_[ab]_ram\.u_[rw]clk_icg|u_fb_(lo|hi)_ram\.u_clk_icg
AGAINST_CASES := tests/cases/lp_strobe_flag_without_window.patch tests/cases/lp_macro_write_enable_partial.patch
against_release = $(eqcheck_env) MACRO_GATES="$(MACRO_GATES)" EQUIVALENCE_DIR=$(1) \
	tools/eqcheck/against_release.sh $(ECO1_JSON) $(DESIGN_JSON)
against_wrappers = SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" EQUIVALENCE_DIR=$(1)/wrappers \
	tools/eqcheck/wrappers.sh $(ECO1_SOURCES)

against-release: sources eco1-sources
	@$(call against_release,$(AGAINST_DIR)) $(AGAINST_NETLIST)
	@$(call against_wrappers,$(AGAINST_DIR)) $(SOURCES)

against-release-fails: sources eco1-sources
	@rm -rf $(CONFIG_DIR)/fails && mkdir -p $(CONFIG_DIR)/fails && cp -r $(SOURCES) $(CONFIG_DIR)/fails/src
	@for patch in $(AGAINST_CASES); do \
	  sed -n '/^--- a\//,$$p' $$patch | patch --quiet -p1 -d $(CONFIG_DIR)/fails/src || { echo "$$patch does not apply"; exit 1; }; \
	done
	@EXPECT_DIFFERENCE=1 SOURCES_COPY=$(CONFIG_DIR)/fails/src $(call against_release,$(AGAINST_DIR)_fails) from-stages
	@EXPECT_DIFFERENCE=1 $(call against_wrappers,$(AGAINST_DIR)_fails) $(CONFIG_DIR)/fails/src

# the clock gates against release 1.2's loads and port enables, on every run of the locked bench and
# of the focused bench in tests/gating/, both releases with the same seed
gating_test = GATING_OUT=$(CONFIG_DIR)/gating bash tests/gating/run.sh --ref $(ECO1_SOURCES) --lp $(SOURCES) \
	--manifest $(GATE_LIST)
edge-check: sources eco1-sources
	@$(gating_test)

edge-check-fails: sources eco1-sources
	@$(gating_test) --self-test

# setup and hold at the enable and test enable pins of the clock gates, each mode at SS and FF in
# sessions side by side, with the ten least setup slacks at SS in func and capture. The layout is a
# variable so that a copy of a routed layout can be read.
GATE_ENABLES_LAYOUT ?= $(BUILD)
GATE_ENABLES_FAILS := $(CONFIG_DIR)/gate_enables/fails
gate_enables = $(check_env) SS_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	FF_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" OPENROAD=$(OPENROAD) python3 scripts/gate_enables.py
gate-enables:
	@$(gate_enables) $(GATE_ENABLES_LAYOUT) $(CONFIG_DIR)/gate_enables --gates $(GATE_LIST) \
	  --constraints $(CONSTRAINTS_DIR) --table $(CONFIG_DIR)/gate_enables/table.rst

# the same read must fail on a gate list that names a gate the netlist does not have
gate-enables-fails:
	@rm -rf $(GATE_ENABLES_FAILS) && mkdir -p $(GATE_ENABLES_FAILS)
	@sed 's/"u_taps\.u_gate_copy"/"u_taps.u_gate_absent"/' $(GATE_LIST) > $(GATE_ENABLES_FAILS)/gates.json
	@grep -q '"u_taps.u_gate_absent"' $(GATE_ENABLES_FAILS)/gates.json
	@if $(gate_enables) $(GATE_ENABLES_LAYOUT) $(GATE_ENABLES_FAILS) --gates $(GATE_ENABLES_FAILS)/gates.json \
	  --constraints $(CONSTRAINTS_DIR) --modes func --corners SS > $(GATE_ENABLES_FAILS)/run.log 2>&1; then \
	  cat $(GATE_ENABLES_FAILS)/run.log; echo "gate enables: a gate list with a missing gate passed"; exit 1; \
	fi; \
	grep -h "FAIL.*u_taps\.u_gate_absent.*no such instance" $(GATE_ENABLES_FAILS)/run.log || \
	  { cat $(GATE_ENABLES_FAILS)/run.log; echo "gate enables: the read failed, but not on the missing gate"; exit 1; }

# every register clock pin clocked with a rising edge in shift, and no endpoint unconstrained, on the
# delivered netlist, SPEF and shift constraints. The -fails target holds scan_en high at the port, as
# release 1.2's shift constraints do, which stops scan_clk at the group gates, and must fail.
SHIFT_CLOCKS := $(CONFIG_DIR)/shift_clocks
shift_clocks = TECH_LEF="$(call orfs_value,TECH_LEF)" \
	KIT_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	KIT_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" $(OPENROAD) -no_splash -no_init -exit scripts/check_shift_clocks.tcl
shift-clocks:
	@mkdir -p $(SHIFT_CLOCKS)
	@SHIFT_VIEWS=$(BUILD)/views SHIFT_SDC=$(BUILD)/views/txeq_shift.sdc $(shift_clocks) \
	  > $(SHIFT_CLOCKS)/check.log 2>&1; status=$$?; grep "^shift clocks:" $(SHIFT_CLOCKS)/check.log; exit $$status

shift-clocks-fails:
	@mkdir -p $(SHIFT_CLOCKS)
	@{ cat $(BUILD)/views/txeq_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(SHIFT_CLOCKS)/held_scan_en.sdc
	@if SHIFT_VIEWS=$(BUILD)/views SHIFT_SDC=$(SHIFT_CLOCKS)/held_scan_en.sdc $(shift_clocks) \
	  > $(SHIFT_CLOCKS)/fails.log 2>&1; then \
	  grep "^shift clocks:" $(SHIFT_CLOCKS)/fails.log; echo "shift clocks: passed with scan_en held high"; exit 1; \
	fi; \
	grep "^shift clocks: [0-9]* register clock pins, 0 without a clock, [1-9][0-9]* without a rising edge" \
	  $(SHIFT_CLOCKS)/fails.log || { tail -5 $(SHIFT_CLOCKS)/fails.log; \
	  echo "shift clocks: failed, but not on the gated clock pins"; exit 1; }

# power by kind, class, unit, register group and macro clock pin, from the configuration's sign-off run
power-table:
	python3 scripts/power_table.py build/signoff/$(CONFIGURATION) $(BUILD)/final.v --groups $(GATE_LIST) \
	  --title "$(POWER_TITLE)" --out $(CONFIG_DIR)/power_table.rst

# the bench's test-mode run on the final netlist with the routed delays, counting the clock edges
# at the flops near the far end of each tree; -fails shows the count failing on a wrong expectation
netlist_env = $(check_env) LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD) \
	DESIGN_JSON=$(DESIGN_JSON) FAR_FLOPS_FILE=$(FAR_FLOPS) NETLIST_OUT=$(CONFIG_DIR)/netlist \
	NETLIST=$(CURDIR)/$(BUILD)/final.v DEF=$(CURDIR)/$(BUILD)/final.def SPEF=$(CURDIR)/$(NETLIST_SPEF)
netlist-pulses: sources $(BUILD)/final.odb
	@$(netlist_env) bash tests/netlist/run.sh

netlist-pulses-fails: sources $(BUILD)/final.odb
	@$(netlist_env) bash tests/netlist/run.sh --self-test

# the simulations of the clock controllers at the configuration's fast periods, of the RTL from an
# unknown state and of the scan chains of a stitched layout, each with its failing twin
SCAN_LAYOUT ?= $(BUILD)/final.def
occ:
	@TX_PS=$(TX_PS) FB_PS=$(FB_PS) OCC_OUT=$(CONFIG_DIR)/occ bash tests/occ/run.sh

xstate: sources
	@XSTATE_OUT=$(CONFIG_DIR)/xstate bash tests/xstate/run.sh --rtl $(RTL_DIR)

xstate-fails:
	@XSTATE_OUT=$(CONFIG_DIR)/xstate bash tests/xstate/run.sh --self-test

# the link reset bench on the configuration's synthesized netlist, each register input delayed on its own
LINK_RESET_NETLIST := $(if $(ECO_START),$(SYNTH_NETLIST),$(BUILD)/synth.odb)
link-reset: $(LINK_RESET_NETLIST)
	@LINK_RESET_OUT=$(CONFIG_DIR)/link_reset bash tests/link_reset/run.sh --netlist $(SYNTH_NETLIST)

# the same bench must fail on release 1.1's RTL with fb and tx taking the raw link resets and the
# handshakes' outputs without their flops, synthesized as the release is
ifndef run_eco_synth
include tools/eco_synth.mk
endif
LINK_RESET_BROKEN := build/txeq/link_reset_broken
link-reset-fails:
	@rm -rf $(LINK_RESET_BROKEN)
	@mkdir -p $(LINK_RESET_BROKEN)
	@cp -r rtl $(LINK_RESET_BROKEN)/
	@patch -s -p1 -d $(LINK_RESET_BROKEN) < tests/cases/link_reset_unsynchronized.patch
	$(call run_eco_synth,$(LINK_RESET_BROKEN),$(patsubst rtl/%,$(LINK_RESET_BROKEN)/rtl/%,$(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))))
	@if LINK_RESET_OUT=$(LINK_RESET_BROKEN)/bench bash tests/link_reset/run.sh --netlist $(LINK_RESET_BROKEN)/synth.v \
	    > $(LINK_RESET_BROKEN)/bench.log 2>&1; then \
	  cat $(LINK_RESET_BROKEN)/bench.log; echo "link-reset-fails: FAIL, the bench passed the RTL without the synchronizers"; exit 1; \
	fi
	@grep "trials\|^LINK RESET" $(LINK_RESET_BROKEN)/bench.log
	@status=0; for check in capture_abort_tx handover_tx handover_fb; do \
	  grep -q "^$$check: [0-9]* trials, [1-9][0-9]* failed" $(LINK_RESET_BROKEN)/bench.log \
	    || { echo "link-reset-fails: FAIL, $$check did not fail"; status=1; }; \
	done; \
	test $$status = 0 && echo "link-reset-fails: PASS, every check of the repair fails without it"

lms-status: sources
	@LMS_STATUS_OUT=$(CONFIG_DIR)/lms_status bash tests/lms_status/run.sh --design $(DESIGN_JSON)

lms-status-fails:
	@LMS_STATUS_OUT=$(CONFIG_DIR)/lms_status bash tests/lms_status/run.sh --self-test

scan: $(SCAN_LAYOUT:.def=.odb)
	@SCAN_OUT=$(CONFIG_DIR)/scan bash tests/scan/run.sh $(SCAN_LAYOUT)

scan-fails: $(SCAN_LAYOUT:.def=.odb)
	@SCAN_OUT=$(CONFIG_DIR)/scan bash tests/scan/run.sh $(SCAN_LAYOUT) --self-test
