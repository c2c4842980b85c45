# Occupancy sampler build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
FLOW := flow
CONSTRAINTS := $(FLOW)/constraints
NUM_CORES := 4
PYTHON := python3
STAMP := $(PYTHON) scripts/content_stamp.py

# Kit views: the slow corner in three threshold flavours
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES := RVT LVT SLVT
VT_TAGS := R L SL
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export LIB_FILES := $(foreach vt,$(VT_NAMES),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

include tools/tools.mk

# Levels
RTL_COMMON := rtl/occ_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RING_MODULES := ring_node ring_target
ROW_MODULES := sketch_row row_hash bank_table bank_update row_results row_registers
TOP_MODULES := occupancy_sampler slot_walk intake slot_table walker spine probe_select min_tree candidate_unit \
    report_fifo top_registers top_control

sketch_row_SOURCES := $(RTL_COMMON) $(foreach module,$(ROW_MODULES) $(RING_MODULES),rtl/$(module).sv)
sketch_row_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
sketch_row_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
sketch_row_BLACKBOXES :=

occupancy_sampler_SOURCES := $(RTL_COMMON) $(foreach module,$(TOP_MODULES) $(RING_MODULES) $(ROW_MODULES),rtl/$(module).sv)
occupancy_sampler_MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(sort $(wildcard views/pvt_sensor*ss*.lib))
occupancy_sampler_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(wildcard views/pvt_sensor.lef)
occupancy_sampler_BLACKBOXES := sketch_row

.PHONY: FORCE
FORCE:

# Synthesis of a level, redone when its sources, constraints or settings change in content
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$$(STAMP) $$@ $$($(1)_SOURCES) $$($(1)_MACRO_LIBS) $$(CONSTRAINTS)/$(1).sdc $$(CONSTRAINTS)/$(1)_flow.sdc \
	    $$(SYNTH_SCRIPT) --word "$$(LIB_FILES) $$(TOOL_WORDS) $$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call run_synth,$(1))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(PYTHON) scripts/cell_counts.py $$<
endef

# Layout stages of a hardened level, each from the database of the stage before
LAYOUT_SCRIPTS = $(FLOW)/$(1)/settings.tcl $(FLOW)/$(1)/setup.tcl $(FLOW)/common/stage.tcl $(FLOW)/common/scan.tcl \
    $(CONSTRAINTS)/$(1).sdc $(CONSTRAINTS)/$(1)_flow.sdc $(PNR_HOOK) $(PNR_REPORT_HOOK) $(PNR_PLACE_HOOK) \
    $(wildcard $(FLOW)/$(1)/geometry.tcl) $($(1)_LAYOUT_LEFS) $($(1)_LAYOUT_LIBS)
LAYOUT_WORDS = $(LIB_FILES) $($(1)_MACRO_LIBS) $($(1)_MACRO_LEFS) $(PNR_VERSION)

layout_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports NUM_CORES=$(NUM_CORES) \
    NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=$(CONSTRAINTS)/$(1)_flow.sdc \
    ADDITIONAL_LEFS="$($(1)_MACRO_LEFS) $($(1)_LAYOUT_LEFS)" ADDITIONAL_LIBS="$($(1)_MACRO_LIBS) $($(1)_LAYOUT_LIBS)"

# layout_stage LEVEL STAGE SCRIPT INPUT OUTPUT
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(4) FORCE
	@$$(STAMP) $$@ $(4) $$(FLOW)/$(1)/$(3).tcl $$(call LAYOUT_SCRIPTS,$(1)) --word "$$(call LAYOUT_WORDS,$(1))"

$(BUILD)/$(1)/$(5).odb: $(BUILD)/$(1)/$(2).sha
	$$(call run_pnr,$(1),$(3))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(5).odb
endef

define layout_rules
$(call layout_stage,$(1),floorplan,floorplan,$(BUILD)/$(1)/synth/$(1).v,2_floorplan)
$(call layout_stage,$(1),pdn,pdn,$(BUILD)/$(1)/2_floorplan.odb,3_pdn)
$(call layout_stage,$(1),place,place,$(BUILD)/$(1)/3_pdn.odb,4_place)

.PHONY: check-floorplan-$(1) image-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/4_place.def \
	    --constraints $(BUILD)/$(1)/reports/place_constraints.rpt --logs $(BUILD)/$(1)/logs/*.log

image-$(1): $(BUILD)/$(1)/place.png

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/4_place.odb
	@export ADDITIONAL_LEFS="$$($(1)_MACRO_LEFS)" IMAGE_DEF=$(BUILD)/$(1)/4_place.def IMAGE_FILE=$$@ \
	    CONGESTION_FILE=$(BUILD)/$(1)/congestion.png IMAGE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen; \
	timeout 300 openroad -gui -no_init $$(FLOW)/common/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1 < /dev/null
	@echo "pictures: $$@ and $(BUILD)/$(1)/congestion.png"
endef

$(foreach level,sketch_row occupancy_sampler,$(eval $(call synth_rules,$(level))))
$(foreach level,sketch_row,$(eval $(call layout_rules,$(level))))

include tools/equivalence.mk
include tools/xcheck.mk
include $(FLOW)/sketch_row/stages.mk

# Print the main results of a stage
floorplan-sketch_row:
	@grep -h "^floorplan: cells\|^floorplan: .* pins\|^scan:" $(BUILD)/sketch_row/logs/floorplan.log

place-sketch_row:
	@grep -h "^place:\|^worst slack\|^tns\|utilization\|GRT-9041" $(BUILD)/sketch_row/logs/place.log
	@$(PYTHON) scripts/cell_counts.py $(BUILD)/sketch_row/4_place.def

# The top is placed against the routed partition's views (flow/sketch_row/stages.mk), in CI as well, because the
# partition's back end takes only a few minutes more than its placement
PARTITION_VIEWS := $(BUILD)/sketch_row/views

# Top layout, with the partitions as blocks from their views
occupancy_sampler_LAYOUT_LEFS := $(PARTITION_VIEWS)/sketch_row.lef
occupancy_sampler_LAYOUT_LIBS := $(PARTITION_VIEWS)/sketch_row_slow.lib

$(eval $(call layout_stage,occupancy_sampler,floorplan,floorplan,$(BUILD)/occupancy_sampler/synth/occupancy_sampler.v,2_floorplan))
$(eval $(call layout_stage,occupancy_sampler,pdn,pdn,$(BUILD)/occupancy_sampler/2_floorplan.odb,3_pdn))
$(eval $(call layout_stage,occupancy_sampler,place,place,$(BUILD)/occupancy_sampler/3_pdn.odb,4_place))
$(BUILD)/occupancy_sampler/floorplan.sha: $(occupancy_sampler_LAYOUT_LEFS) $(occupancy_sampler_LAYOUT_LIBS)

floorplan-occupancy_sampler:
	@grep -h "^floorplan: \|^scan:" $(BUILD)/occupancy_sampler/logs/floorplan.log

pdn-occupancy_sampler:
	@grep -h "^pdn: \|PSM-0040" $(BUILD)/occupancy_sampler/logs/pdn.log

place-occupancy_sampler:
	@grep -h "^place: \|^worst slack\|^tns\|GRT-904" $(BUILD)/occupancy_sampler/logs/place.log

include $(FLOW)/occupancy_sampler/stages.mk

.PHONY: check-floorplan-occupancy_sampler test-check-top-floorplan
check-floorplan-occupancy_sampler: $(BUILD)/occupancy_sampler/4_place.odb
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/occupancy_sampler/4_place.def \
	    --partition-lef $(PARTITION_VIEWS)/sketch_row.lef

# Check that the top's check fails on a bad placement: a far partition 12 nm off its pin tracks, no M3 blockage
test-check-top-floorplan: $(BUILD)/occupancy_sampler/4_place.odb
	perl -pe 's/(- u_row2 \S+ \+ FIXED \( \d+ )(\d+)/$$1.($$2+12)/e; $$_ = "" if /^\s*- LAYER M3 RECT/' \
	    $(BUILD)/occupancy_sampler/4_place.def > $(BUILD)/occupancy_sampler/check_bad.def
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/occupancy_sampler/check_bad.def \
	    --partition-lef $(PARTITION_VIEWS)/sketch_row.lef --expect-fail

# Check that the floorplan check fails on a bad placement
.PHONY: test-check-floorplan
test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level sketch_row --def tests/cases/floorplan_bad.def \
	    --constraints tests/cases/floorplan_bad_constraints.rpt --expect-fail

# Sign-off runs take the machine's cores. The layout flow keeps its four threads, so that its results repeat.
SIGNOFF_CORES ?= $(shell nproc)

# Early sign-off of the constraints and taps on each level's placement
.PHONY: early-sketch_row early-occupancy_sampler
early-sketch_row: $(BUILD)/sketch_row/4_place.odb
	signoff run signoff/sketch_row.toml --early $(BUILD)/sketch_row/4_place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/sketch_row.early

# The top's early run reads the partition's timing views at every corner, though its placement needs the slow one alone
early-occupancy_sampler: $(BUILD)/occupancy_sampler/4_place.odb \
    $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/sketch_row_$(corner).lib)
	signoff run signoff/occupancy_sampler.toml --early $(BUILD)/occupancy_sampler/4_place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/occupancy_sampler.early

# Function checks of a level: the design description, the bench, coverage and the mutants
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: function-%
function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.function

# Reference model's own tests
.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q model/test_occ_model.py

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# Reference model, queue model and protocol models (the protocol models take about five minutes)
.PHONY: model
model: model-tests
	$(PYTHON) model/occ_model.py
	$(PYTHON) model/queue_model.py
	model/run_murphi.sh

# Own checks beyond sign-off: scan shift, flat timing, interface skew, routed top geometry, views, scan inputs
include checks.mk

# Release 1.1 ECO of both levels, and the chained ring bench on its patched tree
include eco.mk
include ring_chain.mk
include spare.mk
include spare_checks.mk
include metal.mk
include tools/bench_modes.mk

# Speed-grade trial of release 1.2 at another core period, through global route
include trial.mk

# Release 1.3, the 750 ps speed grade
include r13.mk
include r13_checks.mk

# Wrong steps of the lookup window's count against the top's walk_races run
include walk_window.mk

# Sign-off of both levels, and the hand-off
include release.mk

# Continuous integration: the function checks of both levels of release 1.3 on its patched RTL, the four-state check
# of that RTL, the reference model's tests, the chained-ring runs of releases 1.1 and 1.2 (every reset case on the
# chain of 3, instance 1 on the chain of 16) with the failing reset cases on the spare base's ring node, the REVISION
# patch of both spare base levels and the ring patch of both release 1.1 levels from their syntheses, the partition
# through placement with its floorplan and scan check and the equivalence proof of its placed netlist, the top placed
# against the routed partition with its floorplan check, the sensor's views, the early checks of both levels, and
# the flat budget verdict on its bad case. The function and four-state checks of releases 1.0 to 1.2 and of the
# spare base ran at their sign-off on RTL that the lock and the patches now hold, and are left out. The checks of
# routed layouts and every ECO stage run in `make signoff`. The top's function checks take longest, so they start
# first.
.PHONY: ci
ci: function-occupancy_sampler_750 750-xcheck-occupancy_sampler 750-xcheck-sketch_row model-tests \
    check-views-sensor ring-chain ring-chain-1.2-ci test-ring-chain-1.2 $(ROW_SPARE)/patch/patch.tcl \
    $(TOP_SPARE)/patch/patch.tcl $(ROW_ECO)/patch/patch.tcl $(TOP_ECO)/patch/patch.tcl \
    place-sketch_row check-floorplan-sketch_row equiv-sketch_row early-sketch_row \
    check-floorplan-occupancy_sampler test-check-top-floorplan early-occupancy_sampler function-sketch_row_750 \
    test-flat-budgets

# The ECO levels' function checks read the patched tree
function-sketch_row_eco function-occupancy_sampler_eco: $(ECO_TREE)/patched
