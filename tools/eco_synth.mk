# synthesis of the ECO's patched RTL, with the release's script, settings and constraints, for the
# reference netlist that the ECO's netlist is proved equal to. Arguments: folder, RTL files.
define run_eco_synth
	@mkdir -p $(1)/logs
	@SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	SYNTH_LEF_FILES="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
	$(GATESYN) tools/synth.tcl $(TOP) $(1)/synth.v $(CONSTRAINTS_DIR)/txeq_flow.sdc $(2) > $(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^worst slack" $(1)/logs/synth.log
endef
