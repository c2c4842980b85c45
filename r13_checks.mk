# Own checks of release 1.3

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
