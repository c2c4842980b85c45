# Equivalence check with eqcheck

EQUIV_TOOLS := tools/eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 300
EQUIV_FAULT_CELL := INVx1_ASAP7_75t_R

# Checked ports of sketch_row
sketch_row_CLOCKS := core_clk ring_clk
sketch_row_RESETS := core_rst_n=0 ring_rst_n=0
sketch_row_CONSTANTS := scan_en=0
sketch_row_SCAN_OUTPUTS := scan_out
sketch_row_SCAN_SOURCE := scan_in[0]
sketch_row_SCAN_PIN := SI
sketch_row_FAULT_PORT := result_valid

# Job file lists and maps
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))
equiv_map = $(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(1)))

# equiv_netlist LEVEL INPUT OUTPUT FAULT_PORT: write a netlist for the check from a database or a netlist
define equiv_netlist
	@mkdir -p $(dir $(3))
	@echo "equivalence: netlist $(3) from $(2)"
	@EQUIV_INPUT=$(2) EQUIV_NETLIST=$(3) EQUIV_TOP=$(1) \
	EQUIV_LEFS="$(TECH_LEF) $(SC_LEF) $($(1)_MACRO_LEFS)" \
	EQUIV_LIBS="$(LIB_FILES) $($(1)_MACRO_LIBS)" \
	EQUIV_REMOVE_PORTS="$($(1)_SCAN_OUTPUTS)" \
	EQUIV_SCAN_SOURCE='$($(1)_SCAN_SOURCE)' EQUIV_SCAN_PIN=$($(1)_SCAN_PIN) \
	EQUIV_FAULT_PORT=$(4) EQUIV_FAULT_CELL=$(EQUIV_FAULT_CELL) \
	laypnr -exit $(EQUIV_TOOLS)/netlist.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@grep -h "^netlist:" $(3).log
endef

# equiv_job LEVEL FOLDER STEP: fill in the job template of one step
define equiv_job
	@sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$(call equiv_list,$(LIB_FILES) $($(1)_MACRO_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$($(1)_CLOCKS))|" \
	    -e "s|@RESETS@|$(call equiv_map,$($(1)_RESETS))|" \
	    -e "s|@CONSTANTS@|$(call equiv_map,$($(1)_CONSTANTS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    $(EQUIV_TOOLS)/$(3).yaml > $(2)/$(3).yaml
endef

# The proof takes two steps, the RTL against the synthesized netlist and that netlist against the placed one, which
# together prove the placed netlist equal to the RTL. Compared directly, the two find no relation between their
# registers within the budget once the scan flops are in, while each step takes seconds.
# equiv_rules NAME LEVEL FOLDER PLACED SOURCES: equiv-NAME proves PLACED, a placement of LEVEL synthesized into
# FOLDER/synth, equal to the RTL in SOURCES, working in FOLDER/equiv
define equiv_rules
$(3)/equiv/ref.sha: FORCE
	@$$(STAMP) $$@ $(5) $$($(2)_MACRO_LIBS) \
	    --word "$$(LIB_FILES) $$(SYNTH_VERSION) $$($(2)_BLACKBOXES) $$($(2)_SCAN_OUTPUTS)"

$(3)/equiv/inputs/ref.v: $(3)/equiv/ref.sha
	@mkdir -p $$(@D)
	@echo "equivalence: reference $$@"
	@gatesyn ref --top $(2) $$(addprefix --lib ,$$(LIB_FILES) $$($(2)_MACRO_LIBS)) \
	    $$(addprefix --blackbox ,$$($(2)_BLACKBOXES)) $$(addprefix --remove-port ,$$($(2)_SCAN_OUTPUTS)) \
	    --threads $$(EQUIV_THREADS) --findings $(3)/equiv/ref.findings -o $$@ $(5) \
	    > $(3)/equiv/ref.log 2>&1 || { tail -20 $(3)/equiv/ref.log; exit 1; }
	@grep -v "^\(file\|module\|wire\|memory\|box\) " $(3)/equiv/ref.findings | sed "s/^/reference: /" || true

$(3)/equiv/inputs/synth.v: $(3)/synth/$(2).v $$(EQUIV_TOOLS)/netlist.tcl
	$$(call equiv_netlist,$(2),$$<,$$@,)

$(3)/equiv/inputs/layout.v: $(4) $$(EQUIV_TOOLS)/netlist.tcl
	$$(call equiv_netlist,$(2),$$<,$$@,)

.PHONY: equiv-$(1) equiv-$(1)-bad
equiv-$(1): $(3)/equiv/inputs/ref.v $(3)/equiv/inputs/synth.v $(3)/equiv/inputs/layout.v
	$$(call equiv_job,$(2),$(3)/equiv,rtl)
	$$(call equiv_job,$(2),$(3)/equiv,layout)
	@$$(EQUIV_TOOLS)/prove.sh $(3)/equiv rtl layout

# Plant an inverter ahead of an output in a copy of the placed netlist, and expect exit 1
equiv-$(1)-bad: $(3)/equiv/inputs/synth.v $(4)
	@rm -rf $(3)/equiv_bad
	@mkdir -p $(3)/equiv_bad/inputs
	@cp $(3)/equiv/inputs/synth.v $(3)/equiv_bad/inputs/
	$$(call equiv_netlist,$(2),$(4),$(3)/equiv_bad/inputs/layout.v,$$($(2)_FAULT_PORT))
	$$(call equiv_job,$(2),$(3)/equiv_bad,layout)
	@status=0; $$(EQUIV_TOOLS)/prove.sh $(3)/equiv_bad layout || status=$$$$?; \
	if [ $$$$status -eq 1 ]; then echo "equivalence: the planted fault was found, as expected"; \
	else echo "equivalence: the planted fault gave exit $$$$status, where 1 was expected"; exit 1; fi
endef

# Release 1.0's placed partition against the locked RTL
$(eval $(call equiv_rules,sketch_row,sketch_row,$(BUILD)/sketch_row,$(BUILD)/sketch_row/4_place.odb,\
    $(sketch_row_SOURCES)))

# Release 1.3's first placement of the partition against the patched RTL
$(eval $(call equiv_rules,sketch_row-750,sketch_row,$(ROW_750),$(ROW_750)/pre/4_place.odb,\
    $(call tree_sources,$(R13),sketch_row)))
$(ROW_750)/equiv/ref.sha: $(R13)/tree/patched
