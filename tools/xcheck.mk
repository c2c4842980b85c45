# Reset X check with poppy

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_THREADS := 4
XCHECK_SEED := 1
XCHECK_TB := tb/x_check_tb.sv
XCHECK_TOP := x_check_tb
XCHECK_PASS := X CHECK PASS
XCHECK_PYTHON := $(or $(PYTHON),python3)

occupancy_sampler_XCHECK_DESIGN := design.json
occupancy_sampler_XCHECK_DEFINES :=
sketch_row_XCHECK_DESIGN := designs/sketch_row.json
sketch_row_XCHECK_DEFINES := +define+X_CHECK_ROW

# xcheck_files DESCRIPTION: its RTL, the models of its macros, the clock gate cell that synthesis inserts and the
# tie cells of the metal revision, taken from the tree that holds the RTL
xcheck_files = $(XCHECK_PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
    root = design["files"][0].rpartition("rtl/")[0]; \
    names = design["macros"] + ["ICGx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]; \
    models = [f"{root}models/{name}.sv" for name in names]; \
    print("\n".join(design["files"] + [path for path in models if os.path.exists(path)]))' $(1)

xcheck_timescale = $(XCHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' $(1)

# xcheck_simulate DESCRIPTION FOLDER DEFINES: shell text that runs the check and sets result to pass only
# on exit 0 with the pass line last, and seconds to the run time
define xcheck_simulate
echo "x check: simulating $(2)/files.f, log in $(2)/sim.log"; \
start=$$EPOCHREALTIME; status=0; \
poppy sim -f $(2)/files.f $(XCHECK_TB) --top $(XCHECK_TOP) --seed $(XCHECK_SEED) \
    --timescale $$($(call xcheck_timescale,$(1))) $(3) --threads $(XCHECK_THREADS) \
    --build-threads $(XCHECK_THREADS) --cache $(2)/cache 2>&1 | tee $(2)/sim.log || status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
result=fail; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/sim.log)" = "$(XCHECK_PASS)" ]; then result=pass; fi
endef

define xcheck_rules
.PHONY: xcheck-$(1)
xcheck-$(1):
	@mkdir -p $(XCHECK_DIR)/$(1)
	@echo "x check: $(1), files from $$($(1)_XCHECK_DESIGN)"
	@$$(call xcheck_files,$$($(1)_XCHECK_DESIGN)) > $(XCHECK_DIR)/$(1)/files.f
	@$$(call xcheck_simulate,$$($(1)_XCHECK_DESIGN),$(XCHECK_DIR)/$(1),$$($(1)_XCHECK_DEFINES)); \
	if [ $$$$result = pass ]; then echo "x check: $(1) passed in $$$$seconds s"; \
	else echo "x check: $(1) failed with exit $$$$status in $$$$seconds s"; exit 1; fi
endef

$(foreach level,occupancy_sampler sketch_row,$(eval $(call xcheck_rules,$(level))))

.PHONY: xcheck
xcheck: xcheck-occupancy_sampler xcheck-sketch_row

# Take the core reset out of the row's clear sequence in a copy of the RTL, so that clearing and with it
# row_ready start unknown and stay so, and expect the check to fail on row_ready
XCHECK_BAD_DIR := $(XCHECK_DIR)/bad
XCHECK_BAD_FILE := rtl/sketch_row.sv

.PHONY: xcheck-bad
xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)/rtl
	@echo "x check: sketch_row with the clear sequence of $(XCHECK_BAD_FILE) unreset, in $(XCHECK_BAD_DIR)"
	@perl -pe 's/if \(!core_reset_n \|\| input_clear\)/if (input_clear)/' \
	    $(XCHECK_BAD_FILE) > $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)
	@if cmp -s $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE); then \
	  echo "x check: the reset of the clear sequence was not found in $(XCHECK_BAD_FILE)"; exit 1; fi
	@grep -n "if (input_clear)" $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE) | sed 's/^\([0-9]*\): */x check: line \1 now reads /'
	@$(call xcheck_files,$(sketch_row_XCHECK_DESIGN)) \
	    | sed 's|^$(XCHECK_BAD_FILE)$$|$(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)|' > $(XCHECK_BAD_DIR)/files.f
	@grep -qx "$(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE)" $(XCHECK_BAD_DIR)/files.f
	@$(call xcheck_simulate,$(sketch_row_XCHECK_DESIGN),$(XCHECK_BAD_DIR),$(sketch_row_XCHECK_DEFINES)); \
	if [ $$result = fail ] && grep -q "x_check: row_ready is x" $(XCHECK_BAD_DIR)/sim.log; then \
	  echo "x check: the unknown row_ready was found, as expected, in $$seconds s"; \
	else echo "x check: the bad case gave exit $$status without an unknown row_ready"; exit 1; fi
