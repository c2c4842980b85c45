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

# Faults of a bad top placement: a far partition 12 nm off its pin tracks, no M3 blockage
TOP_FLOORPLAN_FAULTS = 's/(- u_row2 \S+ \+ FIXED \( \d+ )(\d+)/$$1.($$2+12)/e; $$_ = "" if /^\s*- LAYER M3 RECT/'

# Check that the top's check fails on a bad placement
test-check-top-floorplan: $(BUILD)/occupancy_sampler/4_place.odb
	perl -pe $(TOP_FLOORPLAN_FAULTS) $(BUILD)/occupancy_sampler/4_place.def > $(BUILD)/occupancy_sampler/check_bad.def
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

# Equivalence of the placed partition with its RTL, in releases 1.0 and 1.3
include tools/equivalence.mk

# Wrong steps of the lookup window's count against the top's walk_races run
include walk_window.mk

# Sign-off of both levels, and the hand-off
include release.mk

# Continuous integration. On release 1.3's patched RTL: the function checks of both levels and the four-state check.
# On release 1.3's layout flow at 750 ps: the partition through its first placement with its floorplan and scan
# check, the equivalence proof of that placement against the patched RTL, the top placed against the routed
# partition's views with its floorplan check (also run on a bad placement, which it must fail), and the early
# sign-off of both levels on their first placements, the answer reset check of both levels' netlists, and
# sustained_slot over seeds 1 to 8 at both periods. On releases 1.1 and 1.2: the chained-ring runs (every reset
# case on the chain of 3, instance 1 on the chain of 16) with the failing reset cases on the spare base's ring node,
# the ring patch of both release 1.1 levels and the REVISION patch of both spare base levels, each from its
# syntheses. Beside these, the reference model's tests, the sensor's views, and the flat budget verdict, the answer
# reset check and the hand-off reference check on their bad cases. The top's patches read the pin directions of
# release 1.0's partition views, so release 1.0's partition is still laid out to its views. The function and four-state checks of releases 1.0 to 1.2 and of the spare base ran
# at their sign-off on RTL that the lock and the patches now hold, and are left out. The checks of routed layouts
# and every ECO stage run in `make signoff`.
.PHONY: ci
ci: $(R13)/tree/patched $(ECO_TREE)/patched $(SPARE)/tree/patched $(METAL)/tree/patched .WAIT \
    ci-layout-750 function-occupancy_sampler_750 ci-patches ci-simulations

# Groups of CI's jobs, each in a make of its own. Make starts a ready job only when its walk of the goals comes round
# to it, so with all of them as goals of one make, each stage of release 1.3's layout waited minutes behind the
# syntheses and simulations later in the list. The two groups with layout stages, release 1.3's with the checks
# that read it and the patches' with release 1.0's partition, are the longest paths of CI, so each takes two job
# slots of its own. The patched trees are written before any group starts, since every group reads them.
CI_LAYOUT_750 := early-occupancy_sampler-750 place-sketch_row-750 check-floorplan-sketch_row-750 equiv-sketch_row-750 \
    early-sketch_row-750 check-floorplan-occupancy_sampler-750 test-check-top-floorplan-750 \
    check-answer-reset-sketch_row_750 check-answer-reset-occupancy_sampler_750
CI_PATCHES := $(PARTITION_VIEWS)/sketch_row_slow.lib $(TOP_ECO)/patch/patch.tcl $(TOP_SPARE)/patch/patch.tcl \
    $(ROW_ECO)/patch/patch.tcl $(ROW_SPARE)/patch/patch.tcl
CI_SIMULATIONS := function-sketch_row_750 750-xcheck-occupancy_sampler 750-xcheck-sketch_row model-tests \
    check-views-sensor ring-chain ring-chain-1.2-ci test-ring-chain-1.2 test-flat-budgets check-sustained-slot \
    test-check-answer-reset test-check-handoff-references

.PHONY: ci-layout-750 ci-patches ci-simulations
ci-layout-750:
	@$(MAKE) --no-print-directory -j 2 $(CI_LAYOUT_750)

ci-patches:
	@$(MAKE) --no-print-directory -j 2 $(CI_PATCHES)

ci-simulations:
	@$(MAKE) --no-print-directory $(CI_SIMULATIONS)

# The ECO levels' function checks read the patched tree
function-sketch_row_eco function-occupancy_sampler_eco: $(ECO_TREE)/patched
