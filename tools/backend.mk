# Tool commands of the back end

# laypnr settings of the back-end stages, beside the session hook, and its repair on routed wires, which the
# top's detailed route runs
export BACKEND_HOOK := tools/hooks/backend.tcl
export ROUTE_REPAIR_HOOK := tools/hooks/route_repair.tcl

# run_pnr_as LEVEL STAGE LOG SETTINGS: one stage script of flow/LEVEL with more environment, logged as LOG
define run_pnr_as
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(3).log"
	@$(call layout_env,$(1)) SESSION_HOOK=$(PNR_HOOK) REPORT_HOOK=$(PNR_REPORT_HOOK) $(4) \
	  laypnr -exit $(FLOW)/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef
