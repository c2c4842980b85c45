# Checks of release 1.3

# Constraints of both levels at the speed grade, for the release checks that release.mk sets up for 1.3
ROW_SDC_750 := ROW_SDC_func=$(CONSTRAINTS)/sketch_row_750_func.sdc ROW_SDC_shift=$(CONSTRAINTS)/sketch_row_750_shift.sdc \
    ROW_SDC_base=$(CONSTRAINTS)/sketch_row_750.sdc
TOP_SDC_750 := TOP_SDC_func=$(CONSTRAINTS)/occupancy_sampler_750_func.sdc \
    TOP_SDC_shift=$(CONSTRAINTS)/occupancy_sampler_750_shift.sdc TOP_SDC_base=$(CONSTRAINTS)/occupancy_sampler_750.sdc

# Floorplans on the first placement of each level, before the islands go in. The top's is read against the
# partition abstract of release 1.3.
.PHONY: check-floorplan-sketch_row-750 check-floorplan-occupancy_sampler-750
check-floorplan-sketch_row-750: $(ROW_750)/pre/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level sketch_row --def $(ROW_750)/pre/4_place.def \
	    --constraints $(ROW_750)/pre/reports/place_constraints.rpt --logs $(ROW_750)/pre/logs/*.log

check-floorplan-occupancy_sampler-750: $(TOP_750)/pre/4_place.odb $(ROW_750)/views/sketch_row.lef
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_750)/pre/4_place.def \
	    --partition-lef $(ROW_750)/views/sketch_row.lef

R13_FLOORPLAN_CHECKS := check-floorplan-sketch_row-750 check-floorplan-occupancy_sampler-750

# Check that the top's check fails on a copy of its first placement with the same faults
.PHONY: test-check-top-floorplan-750
test-check-top-floorplan-750: $(TOP_750)/pre/4_place.odb $(ROW_750)/views/sketch_row.lef
	@mkdir -p $(BUILD)/checks_750
	perl -pe $(TOP_FLOORPLAN_FAULTS) $(TOP_750)/pre/4_place.def > $(BUILD)/checks_750/top_floorplan_bad.def
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/checks_750/top_floorplan_bad.def \
	    --partition-lef $(ROW_750)/views/sketch_row.lef --expect-fail

# Early sign-off of the constraints and taps on each level's first placement. The top's reads the partition's
# timing views at every corner.
.PHONY: early-sketch_row-750 early-occupancy_sampler-750
early-sketch_row-750: $(ROW_750)/pre/4_place.odb
	signoff run signoff/sketch_row_750.toml --early $(ROW_750)/pre/4_place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/sketch_row_750.early

early-occupancy_sampler-750: $(TOP_750)/pre/4_place.odb $(ROW_750_VIEW_FILES) $(ROW_750)/views/sketch_row.lef
	signoff run signoff/occupancy_sampler_750.toml --early $(TOP_750)/pre/4_place.def -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/occupancy_sampler_750.early

# Check that flat timing fails every copy whose broadcast arrives before the least delay that the partition counts
# on: the 1.3 partition's configuration with the broadcast's least share raised from 3% to 20% of the period
R13_LEAST_CASE = $(BUILD)/checks_750/least_budget/sketch_row_750.toml
R13_LEAST_GROUPS := $(foreach copy,$(TOP_PARTITIONS),'func:$(copy):bcast_*')

.PHONY: test-flat-least-budget
test-flat-least-budget: 750-flat-occupancy_sampler
	@mkdir -p $(dir $(R13_LEAST_CASE))
	sed 's/^input_pct = \[3, 65\]$$/input_pct = [20, 65]/' signoff/sketch_row_750.toml > $(R13_LEAST_CASE)
	@test "$$(grep -c '^input_pct = \[20, 65\]$$' $(R13_LEAST_CASE))" = 1 \
	    || { echo "test-flat-least-budget: the broadcast's budget is not in signoff/sketch_row_750.toml once"; exit 1; }
	$(PYTHON) scripts/flat_report.py $(BUILD)/checks_750/flat/occupancy_sampler --limits $(R13_LEAST_CASE) \
	    --judge $(TOP_PARTITIONS) --expect-under $(R13_LEAST_GROUPS) --out $(dir $(R13_LEAST_CASE))/report.rst

# Hand-off constraints of each level and mode against the reference pins of the sign-off run at the slow corner,
# with the other corners' choices printed
define handoff_reference_rules
.PHONY: check-handoff-references-$(1)-$(2)
check-handoff-references-$(1)-$(2): $(3)/constraints/$(1)_$(2).sdc
	$$(PYTHON) scripts/check_handoff_references.py --sdc $$< \
	    --facts $$(BUILD)/signoff/$(1)_750/timing/$(2)/SS/sta.tsv \
	    $$(foreach corner,TT FF,--other $$(corner)=$$(BUILD)/signoff/$(1)_750/timing/$(2)/$$(corner)/sta.tsv)
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call handoff_reference_rules,sketch_row,$(mode),$(ROW_750))))
$(foreach mode,$(CLOCK_MODES),$(eval $(call handoff_reference_rules,occupancy_sampler,$(mode),$(TOP_750))))
R13_HANDOFF_CHECKS := $(foreach level,sketch_row occupancy_sampler,\
    $(foreach mode,$(CLOCK_MODES),check-handoff-references-$(level)-$(mode)))

# Check that the reference check fails on a port delay counted from another register
.PHONY: test-check-handoff-references
test-check-handoff-references:
	$(PYTHON) scripts/check_handoff_references.py --sdc tests/cases/handoff_references_good.sdc \
	    --facts tests/cases/handoff_references_facts.tsv
	$(PYTHON) scripts/check_handoff_references.py --sdc tests/cases/handoff_references_bad.sdc \
	    --facts tests/cases/handoff_references_facts.tsv --expect-fail

# Reset in the ring target's answer. Among the flops of a ring target that the ring node reads (data and code),
# at most one may take the synchronised core reset into its data input. That reset asserts asynchronously, so
# two such flops can resolve differently at an assertion near the clock edge and the node can take a mixed answer.
ANSWER_CHECK = $(PYTHON) scripts/check_answer_reset.py
ANSWER_CASE_NAMES := --target u_ring_target --node u_ring_node --reset-sync u_core_reset

.PHONY: check-answer-reset-sketch_row_750 check-answer-reset-occupancy_sampler_750 test-check-answer-reset
check-answer-reset-sketch_row_750: $(ROW_750)/synth/sketch_row.v
	$(ANSWER_CHECK) $<

check-answer-reset-occupancy_sampler_750: $(TOP_750)/synth/occupancy_sampler.v
	$(ANSWER_CHECK) $<

# Check that the check fails on a hand-made ring target whose answer flops all take the reset, and passes on one
# that registers the answer without it and samples the reset in one flop
test-check-answer-reset:
	$(ANSWER_CHECK) tests/cases/answer_reset_bad.v $(ANSWER_CASE_NAMES) --expect-fail
	$(ANSWER_CHECK) tests/cases/answer_reset_good.v $(ANSWER_CASE_NAMES)
