# Patch synthesis onto spare cells with gatesyn

SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl
SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
    OAI21x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R

# run_spare_synth SOURCE NETLIST LOG: the patch module in SOURCE mapped onto the spare masters alone
define run_spare_synth
	@echo "synthesis: $(1) onto spare cells, log in $(3)"
	@SPARE_SYNTH_LIBS="$(foreach lib,$(LIB_FILES),$(if $(findstring _RVT_SS_,$(lib)),$(lib)))" \
	SPARE_SYNTH_CELLS="$(SPARE_CELLS)" \
	SPARE_SYNTH_SOURCE=$(1) \
	SPARE_SYNTH_OUT=$(2) \
	gatesyn $(SPARE_SYNTH_SCRIPT) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(3)
endef
