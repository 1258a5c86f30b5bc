# hand-off views from the final database, each in a session of its own. Arguments: view, file, mode,
# corner (ss, tt or ff). No stage hashes this file, so a change to a view redoes no stage.
view_lib_files = $(call orfs_value,$(if $(filter ss,$(1)),SLOW,$(if $(filter tt,$(1)),TYPICAL,FAST))_LIB_FILES)

define run_view
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	@TXEQ_VIEW=$(1) TXEQ_VIEW_FILE=$(2) TXEQ_VIEW_MODE=$(3) TXEQ_VIEW_CORNER=$(4) \
	TXEQ_VIEW_LIB_FILES="$(call view_lib_files,$(4))" TXEQ_VIEW_DB=$(BUILD)/final.odb \
	TXEQ_VIEW_SPEF=$(BUILD)/views/txeq.spef TXEQ_CONSTRAINTS=$(PROJECT_DIR)/$(CONSTRAINTS_DIR) \
	PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" THREADS=$(THREADS) \
	$(LAYPNR) -exit $(call flow_script,views.tcl) > $(BUILD)/logs/view_$(notdir $(2)).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/view_$(notdir $(2)).log; exit 1; }
endef
