# Release 1.2: the ring node resynchronisation and metal revision 1, in metal only on the spare base

include tools/spare_synth.mk

METAL_ECO := scripts/metal_eco.py
METAL_HOLDS := scan_en=0 test_mode=0
METAL_IGNORE := scan_out*
METAL_REACH := 30
sketch_row_METAL_LINK_REACH := $(METAL_REACH)

# At the top, the ring node's cells that release 1.1 added stand up to 49 um from the rest of the node, so the spare
# buffer that drives them stands 44 um from the gate that drives it. Links between two spares may therefore reach
# 45 um there, while every spare stays within 30 um of the layout cells that it joins.
occupancy_sampler_METAL_LINK_REACH := 45
METAL_PREFIX := metal1
METAL_SCRIPTS := $(METAL_ECO) scripts/eco_patch.py

# metal_patch_rules LEVEL BASE FOLDER LIBS LEFS: the signals to reroute and their new logic, found by comparing the
# base's routed netlist with the release's synthesis, that logic on spare masters, and its cells on the base's free
# spares
define metal_patch_rules
$(3)/patch/find.json: $(2)/6_final.v $(3)/synth/$(1).v $(METAL_SCRIPTS)
	@mkdir -p $(3)/patch $(3)/logs
	$(PYTHON) $(METAL_ECO) find --old $(2)/6_final.v --new $(3)/synth/$(1).v --lib $(4) --hold $(METAL_HOLDS) \
	    --ignore '$(METAL_IGNORE)' --out $(3)/patch | tee $(3)/logs/patch_find.log

$(3)/patch/patch_mapped.v: $(3)/patch/find.json $(SPARE_SYNTH_SCRIPT)
	$$(call run_spare_synth,$(3)/patch/patch_logic.v,$$@,$(3)/logs/patch_synth.log)

$(3)/patch/patch.tcl: $(3)/patch/patch_mapped.v $(2)/6_final.def
	$(PYTHON) $(METAL_ECO) map --find $(3)/patch/find.json --mapped $(3)/patch/patch_mapped.v --old $(2)/6_final.v \
	    --new $(3)/synth/$(1).v --def $(2)/6_final.def --lef $(5) --lib $(4) --ignore '$(METAL_IGNORE)' \
	    --reach $(METAL_REACH) --link-reach $($(1)_METAL_LINK_REACH) --prefix $(METAL_PREFIX) --out $(3)/patch \
	    | tee $(3)/logs/patch_map.log

.PHONY: metal-patch-$(1)
metal-patch-$(1): $(3)/patch/patch.tcl
endef
METAL_ROW_LIBS = $(LIB_FILES) $(sketch_row_MACRO_LIBS)
METAL_TOP_LIBS = $(LIB_FILES) $(occupancy_sampler_MACRO_LIBS) $(sketch_row_MACRO_LIBS) \
    $(ROW_METAL)/views/sketch_row_slow.lib
METAL_ROW_LEFS = $(SC_LEF) $(sketch_row_MACRO_LEFS)
METAL_TOP_LEFS = $(SC_LEF) $(occupancy_sampler_MACRO_LEFS) $(ROW_METAL)/views/sketch_row.lef
$(eval $(call metal_patch_rules,sketch_row,$(ROW_SPARE),$(ROW_METAL),$$(METAL_ROW_LIBS),$$(METAL_ROW_LEFS)))
$(eval $(call metal_patch_rules,occupancy_sampler,$(TOP_SPARE),$(TOP_METAL),$$(METAL_TOP_LIBS),$$(METAL_TOP_LEFS)))
$(TOP_METAL)/patch/find.json: $(ROW_METAL)/views/sketch_row_slow.lib

# Partition: the patch on the base's final layout, with only the touched nets routed again, then the release's final
# stage, which reports without filling again
ROW_METAL_SCRIPTS = $(FLOW)/sketch_row/eco_metal.tcl $(FLOW)/common/metal_eco.tcl $(BACKEND_SCRIPTS)

$(ROW_METAL)/eco_metal.sha: $(ROW_SPARE)/6_final.odb $(ROW_METAL)/patch/patch.tcl FORCE
	@$(STAMP) $@ $(ROW_SPARE)/6_final.odb $(ROW_SPARE)/6_final.spef $(ROW_METAL)/patch/patch.tcl $(ROW_METAL_SCRIPTS) \
	    --word "$(call LAYOUT_WORDS,sketch_row) $(CORNER_WORDS)"

$(ROW_METAL)/6_3_fill.odb: $(ROW_METAL)/eco_metal.sha
	$(call run_pnr_in,sketch_row,$(ROW_METAL),eco_metal,eco_metal,ECO_START=$(ROW_SPARE) \
	    ECO_PATCH=$(ROW_METAL)/patch/patch.tcl)
	@grep -h "^metal_eco:\|^worst slack" $(ROW_METAL)/logs/eco_metal.log

$(ROW_METAL)/6_final.odb: $(ROW_METAL)/6_3_fill.odb $(FLOW)/sketch_row/final.tcl
	$(call run_pnr_in,sketch_row,$(ROW_METAL),final,final,)
	@grep -h "^final:" $(ROW_METAL)/logs/final.log

$(ROW_METAL)/6_final.gds: $(ROW_METAL)/6_final.odb $(FLOW)/sketch_row/gds.py
	@echo "gds: sketch_row metal ECO, log in $(ROW_METAL)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(sketch_row_MACRO_LEFS)" \
	    -rd def_file=$(ROW_METAL)/6_final.def -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	    -r $(FLOW)/sketch_row/gds.py > $(ROW_METAL)/logs/gds.log 2>&1 || { tail -20 $(ROW_METAL)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ROW_METAL)/logs/gds.log

# Partition views, a corner a session, and the constraints of each mode
define row_metal_view_rules
$(ROW_METAL)/views/sketch_row_$(1).lib: $(ROW_METAL)/6_final.odb $(FLOW)/sketch_row/views.tcl \
    $(CONSTRAINTS)/sketch_row_metal_views.sdc $(CONSTRAINTS)/sketch_row_metal.sdc
	$$(call run_pnr_in,sketch_row,$(ROW_METAL),views,views_$(1),VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/sketch_row_metal_views.sdc)

$(ROW_METAL)/views/sketch_row_$(1).spef: $(ROW_METAL)/views/sketch_row_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call row_metal_view_rules,$(corner))))
$(ROW_METAL)/views/sketch_row.lef $(ROW_METAL)/views/sketch_row.v: $(ROW_METAL)/views/sketch_row_slow.lib

# Release 1.2's constraints drop release 1.1's bounds from the ring reset to ring_out_valid, which now comes from its
# register alone, and keep its shift budget of the ring outputs
ROW_METAL_SDC_func := $(CONSTRAINTS)/sketch_row_metal_func.sdc
ROW_METAL_SDC_shift := $(CONSTRAINTS)/sketch_row_metal_shift.sdc

define row_metal_mode_rules
$(ROW_METAL)/constraints/sketch_row_$(1).sdc: $(ROW_METAL)/6_final.odb $(FLOW)/sketch_row/constraints.tcl \
    $(ROW_METAL_SDC_$(1)) $(CONSTRAINTS)/sketch_row_metal.sdc
	$$(call run_pnr_in,sketch_row,$(ROW_METAL),constraints,constraints_$(1),CLOCK_MODE=$(1) \
	    SDC_FILE=$(ROW_METAL_SDC_$(1)))
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call row_metal_mode_rules,$(mode))))

# The spare flops were stitched into the base's chains, so the chains stay those of the base
$(ROW_METAL)/reports/scan_chains.txt: $(ROW_SPARE)/reports/scan_chains.txt $(ROW_METAL)/6_final.odb
	cp $< $@

ROW_METAL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ROW_METAL)/views/sketch_row_$(corner).lib)

.PHONY: layout-sketch_row-metal
layout-sketch_row-metal: $(ROW_METAL)/6_final.gds $(ROW_METAL_VIEWS) $(ROW_METAL)/reports/scan_chains.txt \
    $(foreach mode,$(CLOCK_MODES),$(ROW_METAL)/constraints/sketch_row_$(mode).sdc)
	@grep -h "^views:" $(ROW_METAL)/logs/views_*.log

# Top: the same on the top's base, timed with the metal partition's views
metal_macro_libs = $(LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_$(1).lib $(ROW_METAL)/views/sketch_row_$(2).lib
TOP_METAL_SETTINGS = SLOW_MACRO_LIBS="$(call metal_macro_libs,ss,slow)" \
    TYPICAL_MACRO_LIBS="$(call metal_macro_libs,tt,typical)" FAST_MACRO_LIBS="$(call metal_macro_libs,ff,fast)" \
    ADDITIONAL_LEFS="$(occupancy_sampler_MACRO_LEFS) $(ROW_METAL)/views/sketch_row.lef" \
    ADDITIONAL_LIBS="$(occupancy_sampler_MACRO_LIBS) $(ROW_METAL)/views/sketch_row_slow.lib"
TOP_METAL_SCRIPTS = $(FLOW)/occupancy_sampler/eco_metal.tcl $(FLOW)/common/metal_eco.tcl $(BACKEND_HOOK) \
    $(CONSTRAINTS)/occupancy_sampler_func.sdc $(FLOW)/occupancy_sampler/session.tcl \
    $(call LAYOUT_SCRIPTS,occupancy_sampler)

$(TOP_METAL)/eco_metal.sha: $(TOP_SPARE)/6_final.odb $(TOP_METAL)/patch/patch.tcl $(ROW_METAL_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_SPARE)/6_final.odb $(TOP_SPARE)/6_final.spef $(TOP_METAL)/patch/patch.tcl $(TOP_METAL_SCRIPTS) \
	    $(ROW_METAL_VIEWS) --word "$(call LAYOUT_WORDS,occupancy_sampler) $(CORNER_WORDS)"

$(TOP_METAL)/6_3_fill.odb: $(TOP_METAL)/eco_metal.sha
	$(call run_pnr_in,occupancy_sampler,$(TOP_METAL),eco_metal,eco_metal,$(TOP_METAL_SETTINGS) \
	    ECO_START=$(TOP_SPARE) ECO_PATCH=$(TOP_METAL)/patch/patch.tcl SDC_FILE=$(CONSTRAINTS)/occupancy_sampler_func.sdc)
	@grep -h "^metal_eco:\|^worst slack" $(TOP_METAL)/logs/eco_metal.log

$(TOP_METAL)/6_final.odb: $(TOP_METAL)/6_3_fill.odb $(FLOW)/occupancy_sampler/final.tcl
	$(call run_pnr_in,occupancy_sampler,$(TOP_METAL),final,final,$(TOP_METAL_SETTINGS))
	@grep -h "^final:" $(TOP_METAL)/logs/final.log

$(TOP_METAL)/6_final.gds: $(TOP_METAL)/6_final.odb $(FLOW)/occupancy_sampler/gds.py $(ROW_METAL)/6_final.gds
	@echo "gds: occupancy_sampler metal ECO, log in $(TOP_METAL)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(occupancy_sampler_MACRO_LEFS) $(ROW_METAL)/views/sketch_row.lef)" \
	    -rd def_file=$(TOP_METAL)/6_final.def -rd gds="$(CELL_GDS)" -rd blocks="$(ROW_METAL)/6_final.gds" \
	    -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' -rd out=$@ -r $(FLOW)/occupancy_sampler/gds.py \
	    > $(TOP_METAL)/logs/gds.log 2>&1 || { tail -20 $(TOP_METAL)/logs/gds.log; exit 1; }
	@grep "^gds:" $(TOP_METAL)/logs/gds.log

define top_metal_view_rules
$(TOP_METAL)/views/occupancy_sampler_$(1).lib: $(TOP_METAL)/6_final.odb $(FLOW)/occupancy_sampler/views.tcl \
    $(CONSTRAINTS)/occupancy_sampler_views.sdc $(CONSTRAINTS)/occupancy_sampler.sdc
	$$(call run_pnr_in,occupancy_sampler,$(TOP_METAL),views,views_$(1),$$(TOP_METAL_SETTINGS) VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/occupancy_sampler_views.sdc)

$(TOP_METAL)/views/occupancy_sampler_$(1).spef: $(TOP_METAL)/views/occupancy_sampler_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_metal_view_rules,$(corner))))
$(TOP_METAL)/views/occupancy_sampler.lef $(TOP_METAL)/views/occupancy_sampler.v: \
    $(TOP_METAL)/views/occupancy_sampler_slow.lib

define top_metal_mode_rules
$(TOP_METAL)/constraints/occupancy_sampler_$(1).sdc: $(TOP_METAL)/6_final.odb \
    $(FLOW)/occupancy_sampler/constraints.tcl $(TOP_ECO_SDC_$(1)) $(CONSTRAINTS)/occupancy_sampler_$(1).sdc \
    $(CONSTRAINTS)/occupancy_sampler.sdc
	$$(call run_pnr_in,occupancy_sampler,$(TOP_METAL),constraints,constraints_$(1),$$(TOP_METAL_SETTINGS) \
	    CLOCK_MODE=$(1) SDC_FILE=$(TOP_ECO_SDC_$(1)))
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call top_metal_mode_rules,$(mode))))

$(TOP_METAL)/reports/scan_chains.txt: $(TOP_SPARE)/reports/scan_chains.txt $(TOP_METAL)/6_final.odb
	cp $< $@

.PHONY: layout-occupancy_sampler-metal
layout-occupancy_sampler-metal: $(TOP_METAL)/6_final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(TOP_METAL)/views/occupancy_sampler_$(corner).lib) \
    $(TOP_METAL)/reports/scan_chains.txt \
    $(foreach mode,$(CLOCK_MODES),$(TOP_METAL)/constraints/occupancy_sampler_$(mode).sdc)
	@grep -h "^views:" $(TOP_METAL)/logs/views_*.log

# Check that a change needing more spares than the base has near its logic is refused: a wide compare in the ring
# node, synthesized from a scratch copy of the release's tree. metal_eco.py exits with 3 only when it runs out of
# spares, so any other failure fails the test.
METAL_REFUSE := $(BUILD)/metal_refuse
METAL_REFUSE_PATCH := tests/cases/metal_eco_wide_compare.patch
METAL_REFUSE_OUT = $(METAL_REFUSE)/patch
METAL_REFUSE_LOG = $(METAL_REFUSE)/logs/patch_synth.log

.PHONY: test-metal-eco-refuses
test-metal-eco-refuses: $(METAL)/tree/patched $(ROW_SPARE)/6_final.def $(ROW_METAL)/synth/sketch_row.v
	@rm -rf $(METAL_REFUSE)
	@mkdir -p $(METAL_REFUSE)/patch $(METAL_REFUSE)/logs
	@cp -r $(METAL)/tree $(METAL_REFUSE)/tree
	patch -p1 -s -d $(METAL_REFUSE)/tree --no-backup-if-mismatch < $(METAL_REFUSE_PATCH)
	$(call run_synth_as,sketch_row,$(METAL_REFUSE),$(call tree_sources,$(METAL_REFUSE),sketch_row))
	$(PYTHON) $(METAL_ECO) find --old $(ROW_SPARE)/6_final.v --new $(METAL_REFUSE)/synth/sketch_row.v \
	    --lib $(METAL_ROW_LIBS) --hold $(METAL_HOLDS) --ignore '$(METAL_IGNORE)' --out $(METAL_REFUSE)/patch
	$(call run_spare_synth,$(METAL_REFUSE_OUT)/patch_logic.v,$(METAL_REFUSE_OUT)/patch_mapped.v,$(METAL_REFUSE_LOG))
	@status=0; $(PYTHON) $(METAL_ECO) map --find $(METAL_REFUSE)/patch/find.json \
	    --mapped $(METAL_REFUSE)/patch/patch_mapped.v --old $(ROW_SPARE)/6_final.v \
	    --new $(METAL_REFUSE)/synth/sketch_row.v --def $(ROW_SPARE)/6_final.def --lef $(METAL_ROW_LEFS) \
	    --lib $(METAL_ROW_LIBS) --ignore '$(METAL_IGNORE)' --reach $(METAL_REACH) --prefix $(METAL_PREFIX) \
	    --out $(METAL_REFUSE)/patch || status=$$?; \
	  if [ $$status -eq 3 ]; then echo "test-metal-eco-refuses: refused for lack of spares, as it should be"; \
	  else echo "test-metal-eco-refuses: FAILED, the ECO ended with status $$status, not 3 (no spares)"; exit 1; fi
