# Release 1.3: release 1.2's function at a 750 ps core clock, laid out anew from RTL on all layers in release
# 1.2's outlines, pins and pin order, with spare islands planned on the first placement

# Patched tree: release 1.2's, with REVISION 0x1300, the minimum tree's held id reset, and the benches' REVISION
R13 := $(BUILD)/r13
R13_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/r13/*.patch))
$(eval $(call patched_tree,$(R13),$(R13_PATCHES)))

.PHONY: r13-tree
r13-tree: $(R13)/tree/patched
function-sketch_row_750 function-occupancy_sampler_750: $(R13)/tree/patched

# Folders: the floorplan, grid and first placement in FOLDER/pre, every stage from the islands on in FOLDER
ROW_750 := $(BUILD)/sketch_row_750
TOP_750 := $(BUILD)/occupancy_sampler_750

# Constraints of the speed grade
ROW_750_SDC := $(CONSTRAINTS)/sketch_row_750_flow.sdc
TOP_750_SDC := $(CONSTRAINTS)/occupancy_sampler_750_flow.sdc
R13_sketch_row_CONSTRAINTS := $(ROW_750_SDC) $(CONSTRAINTS)/sketch_row_750.sdc
R13_occupancy_sampler_CONSTRAINTS := $(TOP_750_SDC) $(CONSTRAINTS)/occupancy_sampler_750.sdc

# Synthesis of each level from the patched tree with the speed grade's flow constraints
define r13_synth_rules
$(2)/synth/inputs.sha: $(R13)/tree/patched FORCE
	@mkdir -p $(2)/synth
	@$$(STAMP) $$@ $$(call tree_sources,$(R13),$(1)) $$($(1)_MACRO_LIBS) $$(R13_$(1)_CONSTRAINTS) $$(SYNTH_SCRIPT) \
	    --word "$$(LIB_FILES) $$(TOOL_WORDS) $$($(1)_BLACKBOXES)"

$(2)/synth/$(1).v: $(2)/synth/inputs.sha
	$$(call run_synth_as,$(1),$(2),$$(call tree_sources,$(R13),$(1)),$(3))
endef
$(eval $(call r13_synth_rules,sketch_row,$(ROW_750),$(ROW_750_SDC)))
$(eval $(call r13_synth_rules,occupancy_sampler,$(TOP_750),$(TOP_750_SDC)))

.PHONY: synth-750
synth-750: $(ROW_750)/synth/sketch_row.v $(TOP_750)/synth/occupancy_sampler.v

# Scripts that every stage of a level reads beside its own
R13_COMMON_SCRIPTS := $(foreach name,stage scan stitch clock spares spare_islands,$(FLOW)/common/$(name).tcl) \
    $(PNR_HOOK) $(PNR_REPORT_HOOK) $(PNR_PLACE_HOOK) $(BACKEND_HOOK) $(ROUTE_REPAIR_HOOK)
R13_sketch_row_SCRIPTS = $(foreach name,settings setup session,$(FLOW)/sketch_row/$(name).tcl) \
    $(R13_COMMON_SCRIPTS) $(R13_sketch_row_CONSTRAINTS) $(sketch_row_MACRO_LEFS) $(sketch_row_MACRO_LIBS)
R13_occupancy_sampler_SCRIPTS = \
    $(foreach name,settings setup session geometry,$(FLOW)/occupancy_sampler/$(name).tcl) \
    $(R13_COMMON_SCRIPTS) $(R13_occupancy_sampler_CONSTRAINTS) $(occupancy_sampler_MACRO_LEFS) \
    $(occupancy_sampler_MACRO_LIBS) $(ROW_750_VIEW_FILES)

# r13_stage LEVEL FOLDER STAGE INPUT OUTPUT SETTINGS: a stage script of flow/LEVEL from INPUT's database to
# FOLDER/OUTPUT's, redone when the content of its input, its scripts, constraints or views changes
define r13_stage
$(2)/$(3).sha: $(4) FORCE
	@mkdir -p $(2)
	@$$(STAMP) $$@ $(4) $$(FLOW)/$(1)/$(3).tcl $$(R13_$(1)_SCRIPTS) \
	    --word "$$(call LAYOUT_WORDS,$(1)) $$(CORNER_WORDS) $(7)"

$(2)/$(5).odb: $(2)/$(3).sha
	$$(call run_pnr_in,$(1),$(2),$(3),$(3),$(6))
	@grep -h "^$(3):\|^worst slack\|^tns\|^Design area" $(2)/logs/$(3).log || true
endef

# Islands of a level, planned on the free sites of its first placement. The plan covers the signal pins as well,
# since the port buffers that the scan stage adds stand beside them. The partition aims at 27 um, as release 1.2's
# plan did. At the top, repair and legalisation moved a spine cell 4 um further after the plan (30.7 um against
# the check's 30), so the top aims at 25 um.
sketch_row_SPARE_AIM := 27
occupancy_sampler_SPARE_AIM := 25
# r13_plan_rules LEVEL FOLDER RING_NODE LEFS
define r13_plan_rules
$(2)/plan.sha: $(2)/pre/4_place.odb FORCE
	@$$(STAMP) $$@ $(2)/pre/4_place.odb scripts/spare_plan.py scripts/check_floorplan.py $(4) \
	    --word "$$(SC_LEF) $$($(1)_SPARE_AIM) $(3)"

$(2)/plan/islands.tcl: $(2)/plan.sha
	@mkdir -p $(2)/plan $(2)/logs
	$$(PYTHON) scripts/spare_plan.py --def $(2)/pre/4_place.def --lef $$(SC_LEF) $(4) --ring-node $(3) --unfilled --cover-pins \
	    --reach $$($(1)_SPARE_AIM) --out $$@ \
	    --report $(2)/plan/islands.txt > $(2)/logs/plan.log || { tail -5 $(2)/logs/plan.log; exit 1; }
	@grep "^spare_plan: [0-9]\|^worst reach\|^ring flops" $(2)/logs/plan.log
endef

# r13_layout_rules LEVEL FOLDER SETTINGS RING_NODE LEFS
define r13_layout_rules
$(call r13_stage,$(1),$(2)/pre,floorplan,$(2)/synth/$(1).v,2_floorplan,$(3))
$(call r13_stage,$(1),$(2)/pre,pdn,$(2)/pre/2_floorplan.odb,3_pdn,$(3))
$(call r13_stage,$(1),$(2)/pre,place,$(2)/pre/3_pdn.odb,4_place,$(3))
$(call r13_plan_rules,$(1),$(2),$(4),$(5))
$(call r13_stage,$(1),$(2),spares,$(2)/pre/4_place.odb $(2)/plan/islands.tcl,4_place,$(3) SPARE_START=$(2)/pre \
    SPARE_PLAN=$(2)/plan/islands.tcl)
$(call r13_stage,$(1),$(2),scan,$(2)/4_place.odb,4_1_scan,$(3))
$(call r13_stage,$(1),$(2),cts,$(2)/4_1_scan.odb,5_1_cts,$(3))
$(call r13_stage,$(1),$(2),repair,$(2)/5_1_cts.odb,5_2_repair,$(3))
$(call r13_stage,$(1),$(2),global_route,$(2)/5_2_repair.odb,6_1_grt,$(3))
$(call r13_stage,$(1),$(2),detailed_route,$(2)/6_1_grt.odb,6_2_route,$(3))

# The scan stage writes the chain order
$(2)/reports/scan_chains.txt: $(2)/4_1_scan.odb
	@test -f $$@
endef

# Partition: the stages of release 1.0, with its routed ECO stage, at the speed grade's constraints
ROW_750_SETTINGS = NETLIST=$(ROW_750)/synth/sketch_row.v SDC_FILE=$(ROW_750_SDC)
$(eval $(call r13_layout_rules,sketch_row,$(ROW_750),$$(ROW_750_SETTINGS),u_registers.u_ring_node.,\
    $(sketch_row_MACRO_LEFS)))
$(eval $(call r13_stage,sketch_row,$(ROW_750),eco,$(ROW_750)/6_2_route.odb,6_2_eco,$$(ROW_750_SETTINGS)))
$(eval $(call r13_stage,sketch_row,$(ROW_750),fill,$(ROW_750)/6_2_eco.odb,6_3_fill,$$(ROW_750_SETTINGS)))
$(eval $(call r13_stage,sketch_row,$(ROW_750),final,$(ROW_750)/6_3_fill.odb,6_final,$$(ROW_750_SETTINGS)))

# Results of the partition's first placement, with its cell counts
.PHONY: place-sketch_row-750
place-sketch_row-750: $(ROW_750)/pre/4_place.odb
	@grep -h "^place:\|^worst slack\|^tns\|utilization\|GRT-9041" $(ROW_750)/pre/logs/place.log
	@$(PYTHON) scripts/cell_counts.py $(ROW_750)/pre/4_place.def

$(ROW_750)/6_final.gds: $(ROW_750)/6_final.odb $(FLOW)/sketch_row/gds.py
	@echo "gds: sketch_row release 1.3, log in $(ROW_750)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(sketch_row_MACRO_LEFS)" \
	    -rd def_file=$(ROW_750)/6_final.def -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	    -r $(FLOW)/sketch_row/gds.py > $(ROW_750)/logs/gds.log 2>&1 || { tail -20 $(ROW_750)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ROW_750)/logs/gds.log

# Partition views for the top, a corner a session, from views constraints that drive no port
ROW_750_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ROW_750)/views/sketch_row_$(corner).lib)

define row_750_view_rules
$(ROW_750)/views/sketch_row_$(1).lib: $(ROW_750)/6_final.odb $(FLOW)/sketch_row/views.tcl \
    $(CONSTRAINTS)/sketch_row_750_views.sdc $(CONSTRAINTS)/sketch_row_750.sdc
	$$(call run_pnr_in,sketch_row,$(ROW_750),views,views_$(1),VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/sketch_row_750_views.sdc)

$(ROW_750)/views/sketch_row_$(1).spef: $(ROW_750)/views/sketch_row_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call row_750_view_rules,$(corner))))
$(ROW_750)/views/sketch_row.lef $(ROW_750)/views/sketch_row.v: $(ROW_750)/views/sketch_row_slow.lib

# Constraints of each mode for the hand-off, written by OpenSTA from the sign-off run's database, libraries and
# parasitics of the slow corner, so that every port budget counts from the register that the sign-off chose. The
# router's own timer and extraction each chose another register among near ties (run record r36).
# r13_handoff_sdc_rules LEVEL FOLDER MODE LIBS
define r13_handoff_sdc_rules
$(2)/constraints/$(1)_$(3).sdc: $(2)/6_final.odb $(FLOW)/common/handoff_sdc.tcl $(CONSTRAINTS)/$(1)_750_$(3).sdc \
    $(CONSTRAINTS)/$(1)_750.sdc $(BUILD)/signoff/$(1)_750/report.json
	@mkdir -p $(2)/constraints $(2)/logs
	@echo "constraints: $(1) $(3) on the sign-off run's parasitics, log in $(2)/logs/constraints_$(3).log"
	@HANDOFF_DB=$(BUILD)/signoff/$(1)_750/layout/final.odb HANDOFF_LIBS="$(abspath $(LIB_FILES) $(4))" \
	    HANDOFF_LIBERTY=$(BUILD)/signoff/$(1)_750/liberty \
	    HANDOFF_SPEF=$(BUILD)/signoff/$(1)_750/parasitics/SS.spef HANDOFF_SDC=$(CONSTRAINTS)/$(1)_750_$(3).sdc \
	    HANDOFF_OUT=$$@ openroad -no_splash -threads 1 -exit $(FLOW)/common/handoff_sdc.tcl \
	    > $(2)/logs/constraints_$(3).log 2>&1 || { tail -20 $(2)/logs/constraints_$(3).log; exit 1; }
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call r13_handoff_sdc_rules,sketch_row,$(ROW_750),$(mode),\
    $(sketch_row_MACRO_LIBS))))

.PHONY: layout-sketch_row-750
layout-sketch_row-750: $(ROW_750)/6_final.gds $(ROW_750_VIEW_FILES) $(ROW_750)/reports/scan_chains.txt
	@grep -h "^views:" $(ROW_750)/logs/views_*.log

# Top: the stages of release 1.0 at the speed grade's constraints, placed and timed against the 1.3 partition's
# views at every corner, with a timing repair on the routed layout like the partition's, which fills the rows too
r13_macro_libs = $(LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_$(1).lib $(ROW_750)/views/sketch_row_$(2).lib
TOP_750_SETTINGS = NETLIST=$(TOP_750)/synth/occupancy_sampler.v SDC_FILE=$(TOP_750_SDC) \
    PLACE_REPORT_HOOK=$(PNR_PLACE_HOOK) SLOW_MACRO_LIBS="$(call r13_macro_libs,ss,slow)" \
    TYPICAL_MACRO_LIBS="$(call r13_macro_libs,tt,typical)" FAST_MACRO_LIBS="$(call r13_macro_libs,ff,fast)" \
    ADDITIONAL_LEFS="$(occupancy_sampler_MACRO_LEFS) $(ROW_750)/views/sketch_row.lef" \
    ADDITIONAL_LIBS="$(occupancy_sampler_MACRO_LIBS) $(ROW_750)/views/sketch_row_slow.lib"
$(eval $(call r13_layout_rules,occupancy_sampler,$(TOP_750),$$(TOP_750_SETTINGS),u_ring_node.,\
    $(occupancy_sampler_MACRO_LEFS) $(ROW_750)/views/sketch_row.lef))
$(TOP_750)/pre/floorplan.sha: $(ROW_750_VIEW_FILES) $(ROW_750)/views/sketch_row.lef
$(eval $(call r13_stage,occupancy_sampler,$(TOP_750),eco,$(TOP_750)/6_2_route.odb,6_3_fill,$$(TOP_750_SETTINGS)))
$(eval $(call r13_stage,occupancy_sampler,$(TOP_750),final,$(TOP_750)/6_3_fill.odb,6_final,$$(TOP_750_SETTINGS)))

$(TOP_750)/6_final.gds: $(TOP_750)/6_final.odb $(FLOW)/occupancy_sampler/gds.py $(ROW_750)/6_final.gds
	@echo "gds: occupancy_sampler release 1.3, log in $(TOP_750)/logs/gds.log"
	@klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(occupancy_sampler_MACRO_LEFS) $(ROW_750)/views/sketch_row.lef)" \
	    -rd def_file=$(TOP_750)/6_final.def -rd gds="$(CELL_GDS)" -rd blocks="$(ROW_750)/6_final.gds" \
	    -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' -rd out=$@ -r $(FLOW)/occupancy_sampler/gds.py \
	    > $(TOP_750)/logs/gds.log 2>&1 || { tail -20 $(TOP_750)/logs/gds.log; exit 1; }
	@grep "^gds:" $(TOP_750)/logs/gds.log

define top_750_view_rules
$(TOP_750)/views/occupancy_sampler_$(1).lib: $(TOP_750)/6_final.odb $(FLOW)/occupancy_sampler/views.tcl \
    $(CONSTRAINTS)/occupancy_sampler_750_views.sdc $(CONSTRAINTS)/occupancy_sampler_750.sdc
	$$(call run_pnr_in,occupancy_sampler,$(TOP_750),views,views_$(1),$$(TOP_750_SETTINGS) VIEW_CORNER=$(1) \
	    SDC_FILE=$(CONSTRAINTS)/occupancy_sampler_750_views.sdc)

$(TOP_750)/views/occupancy_sampler_$(1).spef: $(TOP_750)/views/occupancy_sampler_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_750_view_rules,$(corner))))
$(TOP_750)/views/occupancy_sampler.lef $(TOP_750)/views/occupancy_sampler.v: \
    $(TOP_750)/views/occupancy_sampler_slow.lib

$(foreach mode,$(CLOCK_MODES),$(eval $(call r13_handoff_sdc_rules,occupancy_sampler,$(TOP_750),$(mode),\
    $(LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_ss.lib $(ROW_750)/views/sketch_row_slow.lib)))

.PHONY: layout-occupancy_sampler-750 layouts-750
layout-occupancy_sampler-750: $(TOP_750)/6_final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(TOP_750)/views/occupancy_sampler_$(corner).lib) \
    $(TOP_750)/reports/scan_chains.txt
	@grep -h "^views:" $(TOP_750)/logs/views_*.log

layouts-750: layout-sketch_row-750 layout-occupancy_sampler-750

# Paths by class on a level's global routes: the slow corner for setup, the fast one for hold
$(ROW_750)/reports/path_classes.rpt: $(ROW_750)/6_1_grt.odb $(FLOW)/common/path_classes.tcl \
    $(FLOW)/sketch_row/path_classes.tcl
	$(call run_pnr_in,sketch_row,$(ROW_750),path_classes,path_classes,SDC_FILE=$(ROW_750_SDC))
	@grep -h "^level:\|^class" $(ROW_750)/logs/path_classes.log

$(TOP_750)/reports/path_classes.rpt: $(TOP_750)/6_1_grt.odb $(FLOW)/common/path_classes.tcl \
    $(FLOW)/occupancy_sampler/path_classes.tcl
	$(call run_pnr_in,occupancy_sampler,$(TOP_750),path_classes,path_classes,$(TOP_750_SETTINGS))
	@grep -h "^level:\|^class" $(TOP_750)/logs/path_classes.log

.PHONY: path-classes-750
path-classes-750: $(ROW_750)/reports/path_classes.rpt $(TOP_750)/reports/path_classes.rpt

# Picture of the routed top
.PHONY: image-routed-occupancy_sampler-750
image-routed-occupancy_sampler-750: $(TOP_750)/route.png

$(TOP_750)/route.png: $(TOP_750)/6_final.odb
	@export ADDITIONAL_LEFS="$(occupancy_sampler_MACRO_LEFS) $(ROW_750)/views/sketch_row.lef" \
	    IMAGE_DEF=$(TOP_750)/6_final.def IMAGE_FILE=$@ CONGESTION_FILE= IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen; \
	timeout 600 openroad -gui -no_init $(FLOW)/common/image.tcl > $(TOP_750)/logs/image_route.log 2>&1 < /dev/null
	@echo "picture: $@"
