# Flat timing with laypnr

FLAT_THREADS := 4

# run_flat FOLDER SETTINGS: one flat timing session, flow/flat/flat.tcl, logged in FOLDER/flat.log
define run_flat
	@mkdir -p $(1)
	@echo "flat timing: $(1), log in $(1)/flat.log"
	@$(2) FLAT_OUT=$(1) FLAT_THREADS=$(FLAT_THREADS) laypnr -exit flow/flat/flat.tcl > $(1)/flat.log 2>&1 \
	  || { tail -20 $(1)/flat.log; exit 1; }
	@grep -h "^flat:" $(1)/flat.log
endef

# run_flat_export FOLDER SETTINGS: a level's netlist and parasitics from its database, flow/flat/export.tcl
define run_flat_export
	@mkdir -p $(1)
	@echo "flat timing: exporting into $(1), log in $(1)/export.log"
	@$(2) FLAT_OUT=$(1) FLAT_THREADS=$(FLAT_THREADS) laypnr -exit flow/flat/export.tcl > $(1)/export.log 2>&1 \
	  || { tail -20 $(1)/export.log; exit 1; }
	@grep -h "^flat:" $(1)/export.log
endef
