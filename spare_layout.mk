# Spare base layouts

# Patch of each level: the REVISION register's logic, from the release 1.1 and the spare base syntheses. Its
# address is one of 4,096, so few random states reach it and the patch runs 40 rounds of them. The revision tie
# cells keep their names, and the read data bits that read them are patched as well, so that a metal revision can
# move each bit from one tie cell to the other.
# Each level's patch moves 8 register inputs of the ring target: ack_code[1:0] and ack_rdata[12] and [9], which
# change, and ack_rdata[3:0], which read the revision bits. The patch fails on any other count.
SPARE_ROOTS := 8
SPARE_ROUNDS := 40
SPARE_KEEP := *.u_revision.g_bit*
spare_patch = $(PYTHON) scripts/eco_patch.py --old $(1) --new $(2) --lib $(3) --prefix revision \
    --rounds $(SPARE_ROUNDS) --keep '$(SPARE_KEEP)' --expect-roots $(SPARE_ROOTS) --out $(4)

$(ROW_SPARE)/patch/patch.tcl: $(ROW_ECO)/synth/sketch_row.v $(ROW_SPARE)/synth/sketch_row.v scripts/eco_patch.py
	@mkdir -p $(ROW_SPARE)/logs
	$(call spare_patch,$(ROW_ECO)/synth/sketch_row.v,$(ROW_SPARE)/synth/sketch_row.v,$(ECO_PATCH_LIBS),$(@D)) \
	    > $(ROW_SPARE)/logs/patch.log
	@grep "^eco_patch: [0-9]" $(ROW_SPARE)/logs/patch.log

$(TOP_SPARE)/patch/patch.tcl: $(TOP_ECO)/synth/occupancy_sampler.v $(TOP_SPARE)/synth/occupancy_sampler.v \
    scripts/eco_patch.py $(PARTITION_VIEWS)/sketch_row_slow.lib
	@mkdir -p $(TOP_SPARE)/logs
	$(call spare_patch,$(TOP_ECO)/synth/occupancy_sampler.v,$(TOP_SPARE)/synth/occupancy_sampler.v,\
	    $(TOP_ECO_PATCH_LIBS),$(@D)) > $(TOP_SPARE)/logs/patch.log
	@grep "^eco_patch: [0-9]" $(TOP_SPARE)/logs/patch.log

# Islands of each level, planned on the free sites of the release 1.1 layout
# spare_plan LEVEL START FOLDER RING_NODE LEFS
define spare_plan_rules
$(3)/plan/islands.tcl: $(2)/6_final.odb scripts/spare_plan.py
	@mkdir -p $(3)/plan $(3)/logs
	$$(PYTHON) scripts/spare_plan.py --def $(2)/6_final.def --lef $$(SC_LEF) $(5) --ring-node $(4) --out $$@ \
	    --report $(3)/plan/islands.txt > $(3)/logs/plan.log || { tail -5 $(3)/logs/plan.log; exit 1; }
	@grep "^spare_plan: [0-9]\|^worst reach\|^ring flops" $(3)/logs/plan.log
endef
$(eval $(call spare_plan_rules,sketch_row,$(ROW_ECO),$(ROW_SPARE),u_registers.u_ring_node.,$(sketch_row_MACRO_LEFS)))
$(eval $(call spare_plan_rules,occupancy_sampler,$(TOP_ECO),$(TOP_SPARE),u_ring_node.,\
    $(occupancy_sampler_MACRO_LEFS) $(ROW_ECO)/views/sketch_row.lef))

# Partition spare base: the patch and the islands on the release 1.1 layout, routed again, then filled and reported
# by the release's own stages, with views a corner at a time
ROW_SPARE_SCRIPTS = $(FLOW)/sketch_row/eco_spare.tcl $(FLOW)/common/eco.tcl $(FLOW)/common/spares.tcl \
    $(BACKEND_SCRIPTS)
ROW_SPARE_INPUTS = $(ROW_ECO)/6_final.odb $(ROW_ECO)/6_final.spef $(ROW_ECO)/reports/scan_chains.txt \
    $(ROW_SPARE)/patch/patch.tcl $(ROW_SPARE)/plan/islands.tcl

$(ROW_SPARE)/eco_spare.sha: $(ROW_ECO)/6_final.odb $(ROW_SPARE)/patch/patch.tcl $(ROW_SPARE)/plan/islands.tcl FORCE
	@$(STAMP) $@ $(ROW_SPARE_INPUTS) $(ROW_SPARE_SCRIPTS) --word "$(call LAYOUT_WORDS,sketch_row) $(CORNER_WORDS)"

$(ROW_SPARE)/6_2_eco.odb: $(ROW_SPARE)/eco_spare.sha
	$(call run_pnr_in,sketch_row,$(ROW_SPARE),eco_spare,eco_spare,ECO_START=$(ROW_ECO) \
	    ECO_PATCH=$(ROW_SPARE)/patch/patch.tcl SPARE_PLAN=$(ROW_SPARE)/plan/islands.tcl \
	    SPARE_CHAINS=$(ROW_ECO)/reports/scan_chains.txt)
	@grep -h "^eco:.*added\|^eco_spare:\|^spares: [0-9]" $(ROW_SPARE)/logs/eco_spare.log

# The stage writes the chain order with the spare flops in it
$(ROW_SPARE)/reports/scan_chains.txt: $(ROW_SPARE)/6_2_eco.odb
	@test -f $@

$(ROW_SPARE)/6_3_fill.odb: $(ROW_SPARE)/6_2_eco.odb $(FLOW)/sketch_row/fill.tcl
	$(call run_pnr_in,sketch_row,$(ROW_SPARE),fill,fill,)

$(ROW_SPARE)/6_final.odb: $(ROW_SPARE)/6_3_fill.odb $(FLOW)/sketch_row/final.tcl
	$(call run_pnr_in,sketch_row,$(ROW_SPARE),final,final,)
	@grep -h "^final:" $(ROW_SPARE)/logs/final.log

$(ROW_SPARE)/6_final.gds: $(ROW_SPARE)/6_final.odb $(FLOW)/sketch_row/gds.py
	@echo "gds: sketch_row spare base, log in $(ROW_SPARE)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(sketch_row_MACRO_LEFS)" \
	    -rd def_file=$(ROW_SPARE)/6_final.def -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	    -r $(FLOW)/sketch_row/gds.py > $(ROW_SPARE)/logs/gds.log 2>&1 || { tail -20 $(ROW_SPARE)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ROW_SPARE)/logs/gds.log

define row_spare_view_rules
$(ROW_SPARE)/views/sketch_row_$(1).lib: $(ROW_SPARE)/6_final.odb $(FLOW)/sketch_row/views.tcl \
    $(CONSTRAINTS)/sketch_row_views.sdc $(CONSTRAINTS)/sketch_row.sdc
	$$(call run_pnr_in,sketch_row,$(ROW_SPARE),views,views_$(1),VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/sketch_row_views.sdc)

$(ROW_SPARE)/views/sketch_row_$(1).spef: $(ROW_SPARE)/views/sketch_row_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call row_spare_view_rules,$(corner))))
$(ROW_SPARE)/views/sketch_row.lef $(ROW_SPARE)/views/sketch_row.v: $(ROW_SPARE)/views/sketch_row_slow.lib

# The spare base keeps the partition ECO's constraints of each mode
define row_spare_mode_rules
$(ROW_SPARE)/constraints/sketch_row_$(1).sdc: $(ROW_SPARE)/6_final.odb $(FLOW)/sketch_row/constraints.tcl \
    $(ROW_ECO_SDC_$(1)) $(CONSTRAINTS)/sketch_row_$(1).sdc $(CONSTRAINTS)/sketch_row.sdc
	$$(call run_pnr_in,sketch_row,$(ROW_SPARE),constraints,constraints_$(1),CLOCK_MODE=$(1) \
	    SDC_FILE=$(ROW_ECO_SDC_$(1)))
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call row_spare_mode_rules,$(mode))))

ROW_SPARE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ROW_SPARE)/views/sketch_row_$(corner).lib)

.PHONY: layout-sketch_row-spare
layout-sketch_row-spare: $(ROW_SPARE)/6_final.gds $(ROW_SPARE_VIEWS) $(ROW_SPARE)/reports/scan_chains.txt \
    $(foreach mode,$(CLOCK_MODES),$(ROW_SPARE)/constraints/sketch_row_$(mode).sdc)
	@grep -h "^views:" $(ROW_SPARE)/logs/views_*.log

# Top spare base: the patch and the islands on the release 1.1 layout, timed with the partition spare base's views,
# routed again, then filled and reported by the release's own stages
ROW_SPARE_LIB = $(ROW_SPARE)/views/sketch_row_slow.lib
spare_macro_libs = $(LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_$(1).lib $(ROW_SPARE)/views/sketch_row_$(2).lib
TOP_SPARE_SETTINGS = SLOW_MACRO_LIBS="$(call spare_macro_libs,ss,slow)" \
    TYPICAL_MACRO_LIBS="$(call spare_macro_libs,tt,typical)" FAST_MACRO_LIBS="$(call spare_macro_libs,ff,fast)" \
    ADDITIONAL_LEFS="$(occupancy_sampler_MACRO_LEFS) $(ROW_SPARE)/views/sketch_row.lef" \
    ADDITIONAL_LIBS="$(occupancy_sampler_MACRO_LIBS) $(ROW_SPARE_LIB)"
TOP_SPARE_SCRIPTS = $(FLOW)/occupancy_sampler/eco_spare.tcl $(FLOW)/common/eco.tcl $(FLOW)/common/spares.tcl \
    $(BACKEND_HOOK) $(FLOW)/occupancy_sampler/session.tcl $(call LAYOUT_SCRIPTS,occupancy_sampler)
TOP_SPARE_INPUTS = $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(TOP_ECO)/reports/scan_chains.txt \
    $(TOP_SPARE)/patch/patch.tcl $(TOP_SPARE)/plan/islands.tcl $(ROW_SPARE_VIEWS)

$(TOP_SPARE)/eco_spare.sha: $(TOP_ECO)/6_final.odb $(TOP_SPARE)/patch/patch.tcl $(TOP_SPARE)/plan/islands.tcl \
    $(ROW_SPARE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_SPARE_INPUTS) $(TOP_SPARE_SCRIPTS) \
	    --word "$(call LAYOUT_WORDS,occupancy_sampler) $(CORNER_WORDS)"

$(TOP_SPARE)/6_2_route.odb: $(TOP_SPARE)/eco_spare.sha
	$(call run_pnr_in,occupancy_sampler,$(TOP_SPARE),eco_spare,eco_spare,$(TOP_SPARE_SETTINGS) ECO_START=$(TOP_ECO) \
	    ECO_PATCH=$(TOP_SPARE)/patch/patch.tcl SPARE_PLAN=$(TOP_SPARE)/plan/islands.tcl \
	    SPARE_CHAINS=$(TOP_ECO)/reports/scan_chains.txt)
	@grep -h "^eco:.*added\|^eco_spare:\|^spares: [0-9]" $(TOP_SPARE)/logs/eco_spare.log

$(TOP_SPARE)/reports/scan_chains.txt: $(TOP_SPARE)/6_2_route.odb
	@test -f $@

$(TOP_SPARE)/6_3_fill.odb: $(TOP_SPARE)/6_2_route.odb $(FLOW)/occupancy_sampler/fill.tcl
	$(call run_pnr_in,occupancy_sampler,$(TOP_SPARE),fill,fill,$(TOP_SPARE_SETTINGS))

$(TOP_SPARE)/6_final.odb: $(TOP_SPARE)/6_3_fill.odb $(FLOW)/occupancy_sampler/final.tcl
	$(call run_pnr_in,occupancy_sampler,$(TOP_SPARE),final,final,$(TOP_SPARE_SETTINGS))
	@grep -h "^final:" $(TOP_SPARE)/logs/final.log

$(TOP_SPARE)/6_final.gds: $(TOP_SPARE)/6_final.odb $(FLOW)/occupancy_sampler/gds.py $(ROW_SPARE)/6_final.gds
	@echo "gds: occupancy_sampler spare base, log in $(TOP_SPARE)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(occupancy_sampler_MACRO_LEFS) $(ROW_SPARE)/views/sketch_row.lef)" \
	    -rd def_file=$(TOP_SPARE)/6_final.def -rd gds="$(CELL_GDS)" -rd blocks="$(ROW_SPARE)/6_final.gds" \
	    -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' -rd out=$@ -r $(FLOW)/occupancy_sampler/gds.py \
	    > $(TOP_SPARE)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP_SPARE)/logs/gds.log; exit 1; }
	@grep "^gds:" $(TOP_SPARE)/logs/gds.log

define top_spare_view_rules
$(TOP_SPARE)/views/occupancy_sampler_$(1).lib: $(TOP_SPARE)/6_final.odb $(FLOW)/occupancy_sampler/views.tcl \
    $(CONSTRAINTS)/occupancy_sampler_views.sdc $(CONSTRAINTS)/occupancy_sampler.sdc
	$$(call run_pnr_in,occupancy_sampler,$(TOP_SPARE),views,views_$(1),$$(TOP_SPARE_SETTINGS) VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/occupancy_sampler_views.sdc)

$(TOP_SPARE)/views/occupancy_sampler_$(1).spef: $(TOP_SPARE)/views/occupancy_sampler_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_spare_view_rules,$(corner))))
$(TOP_SPARE)/views/occupancy_sampler.lef $(TOP_SPARE)/views/occupancy_sampler.v: \
    $(TOP_SPARE)/views/occupancy_sampler_slow.lib

define top_spare_mode_rules
$(TOP_SPARE)/constraints/occupancy_sampler_$(1).sdc: $(TOP_SPARE)/6_final.odb \
    $(FLOW)/occupancy_sampler/constraints.tcl $(TOP_ECO_SDC_$(1)) $(CONSTRAINTS)/occupancy_sampler_$(1).sdc \
    $(CONSTRAINTS)/occupancy_sampler.sdc
	$$(call run_pnr_in,occupancy_sampler,$(TOP_SPARE),constraints,constraints_$(1),$$(TOP_SPARE_SETTINGS) \
	    CLOCK_MODE=$(1) SDC_FILE=$(TOP_ECO_SDC_$(1)))
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call top_spare_mode_rules,$(mode))))

.PHONY: layout-occupancy_sampler-spare
layout-occupancy_sampler-spare: $(TOP_SPARE)/6_final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(TOP_SPARE)/views/occupancy_sampler_$(corner).lib) \
    $(TOP_SPARE)/reports/scan_chains.txt \
    $(foreach mode,$(CLOCK_MODES),$(TOP_SPARE)/constraints/occupancy_sampler_$(mode).sdc)
	@grep -h "^views:" $(TOP_SPARE)/logs/views_*.log
