CHECKS := build/checks

# the layouts that the checks read; the timing checks take a SPEF once the design is routed
EQUIVALENCE_LAYOUT ?= $(BUILD)/place.def
TIMING_DEF ?= $(BUILD)/cts.def
TIMING_SPEF ?=
LAYOUT_DEF ?= $(BUILD)/cts.def
FLOORPLAN_DEF ?= $(BUILD)/floorplan.def

.PHONY: equivalence equivalence-fails checks check-clock-tree check-gating check-slvt check-utilization

checks: check-clock-tree check-gating check-slvt check-utilization

# equivalence of the stitched, placed netlist with the RTL
equivalence: $(BUILD)/place.odb
	@SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	SYNTH_KEEP_CONSTANT_REGISTERS="$(call orfs_value,SYNTH_KEEP_CONSTANT_REGISTERS)" \
	SYNTH_DRAWS="$(call orfs_value,SYNTH_DRAWS)" \
	tools/eqcheck/run.sh $(EQUIVALENCE_LAYOUT)

# the same proof must find one gate of the placed netlist changed
equivalence-fails: $(BUILD)/place.odb
	@SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	SYNTH_KEEP_CONSTANT_REGISTERS="$(call orfs_value,SYNTH_KEEP_CONSTANT_REGISTERS)" \
	SYNTH_DRAWS="$(call orfs_value,SYNTH_DRAWS)" \
	EQUIVALENCE_DIR=build/equivalence_fails \
	tools/eqcheck/run.sh $(EQUIVALENCE_LAYOUT) --self-test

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

check-clock-tree: $(BUILD)/cts.odb
	$(call run_timing_check,check_clock_tree,func,SS FF,clock tree)

check-gating: $(BUILD)/cts.odb
	$(call run_timing_check,check_clock_gating,func shift capture,SS FF,clock gating)

# one OpenROAD session on a layout. Arguments: script, DEF, prefix of its lines.
define run_layout_check
	@mkdir -p $(CHECKS)
	@$(check_env) DEF=$(2) $(OPENROAD) -no_splash -exit scripts/$(1).tcl > $(CHECKS)/$(1).log 2>&1; \
	status=$$?; \
	grep -h "^$(3):" $(CHECKS)/$(1).log; \
	if [ $$status != 0 ]; then echo "$(3): failed, log $(CHECKS)/$(1).log"; fi; \
	exit $$status
endef

check-slvt: $(BUILD)/cts.odb
	$(call run_layout_check,check_slvt,$(LAYOUT_DEF),slvt)

check-utilization: $(BUILD)/floorplan.odb
	$(call run_layout_check,check_start_utilization,$(FLOORPLAN_DEF),utilization)

# equivalence of ECO 1's routed netlist with the patched RTL, through that RTL's synthesized netlist
eco1-equivalence: $(ECO1)/synth.v
	@test -f $(ECO1)/layout/final.def || { echo "no ECO layout $(ECO1)/layout/final.def"; exit 1; }
	@SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	DESIGN_JSON=$(ECO1_JSON) REFERENCE_NETLIST=$(ECO1)/synth.v EQUIVALENCE_DIR=build/eqcheck_eco1 \
	tools/eqcheck/run.sh $(ECO1)/layout/final.def

# release 1.5's synthesized netlist against release 1.2's RTL, and the macro wrappers against release 1.2's
AGAINST_NETLIST ?= $(BUILD)/synth.v
MACRO_GATES ?= u_(ref|prof)_[ab]_ram\.u_[rw]clk_icg|u_fb_(lo|hi)_ram\.u_clk_icg
WRAPPER_SOURCES ?= $(LP)/src
against-release:
	@SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	SYNTH_KEEP_CONSTANT_REGISTERS="$(call orfs_value,SYNTH_KEEP_CONSTANT_REGISTERS)" \
	SYNTH_DRAWS="$(call orfs_value,SYNTH_DRAWS)" \
	MACRO_GATES="$(MACRO_GATES)" tools/eqcheck/against_release.sh $(ECO1_JSON) $(DESIGN_JSON) $(AGAINST_NETLIST)

against-release-wrappers:
	@SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" EQUIVALENCE_DIR=$(EQUIVALENCE_DIR)/wrappers \
	tools/eqcheck/wrappers.sh $(ECO1)/src $(WRAPPER_SOURCES)
