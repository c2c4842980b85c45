# Checks beyond sign-off

include tools/scan_shift.mk
include tools/flat.mk

CHECKS_DIR ?= $(BUILD)/checks
ROW_LAYOUT ?= $(BUILD)/sketch_row
TOP_LAYOUT ?= $(BUILD)/occupancy_sampler
ROW_NETLIST = $(ROW_LAYOUT)/views/sketch_row.v
TOP_PARTITIONS := u_row0 u_row1 u_row2 u_row3

# Scan shift through every chain of the final netlist, with lengths traced from the final DEF
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_PREPARE = $(PYTHON) scripts/scan_shift.py prepare --cell-dir $(SCAN_CELLS)

# scan_shift_verdict LEVEL FOLDER: run the bench and fail unless it passed
define scan_shift_verdict
@$(call scan_shift_simulate,$(2)); \
if [ $$result = pass ]; then echo "scan shift: $(1) passed"; else echo "scan shift: $(1) failed"; exit 1; fi
endef

.PHONY: scan-shift-sketch_row scan-shift-occupancy_sampler test-scan-shift
scan-shift-sketch_row: $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST)
	@$(SCAN_PREPARE) --def $(ROW_LAYOUT)/6_final.def --netlist $(ROW_NETLIST) --top sketch_row --expect-chains 2 \
	    --out $(SCAN_DIR)/sketch_row
	$(call scan_shift_verdict,sketch_row,$(SCAN_DIR)/sketch_row)

TOP_FINAL_NETLIST ?= $(TOP_LAYOUT)/6_final.v

scan-shift-occupancy_sampler: $(TOP_LAYOUT)/6_final.def $(TOP_FINAL_NETLIST) $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST)
	@$(SCAN_PREPARE) --def $(TOP_LAYOUT)/6_final.def --partition-def $(ROW_LAYOUT)/6_final.def \
	    --partition-lef $(ROW_LAYOUT)/views/sketch_row.lef --netlist $(TOP_FINAL_NETLIST) --netlist $(ROW_NETLIST) \
	    --top occupancy_sampler --expect-chains 10 --out $(SCAN_DIR)/occupancy_sampler
	$(call scan_shift_verdict,occupancy_sampler,$(SCAN_DIR)/occupancy_sampler)

# Check that the bench fails on a copy of the partition's netlist in which one scan input skips a flop, and on that
# chain alone. Clock gates with a tied test enable are forced open here, so that the break is the only fault.
test-scan-shift: $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST)
	@$(SCAN_PREPARE) --def $(ROW_LAYOUT)/6_final.def --netlist $(ROW_NETLIST) --top sketch_row --force-tied-gates \
	    --out $(SCAN_DIR)/broken
	@$(PYTHON) scripts/scan_shift.py break --netlist $(ROW_NETLIST) --chains $(SCAN_DIR)/broken/chains.json \
	    --files $(SCAN_DIR)/broken/files.f --out $(SCAN_DIR)/broken/sketch_row_broken.v
	@$(call scan_shift_simulate,$(SCAN_DIR)/broken); \
	broken=$$(grep -c "bits compared, [1-9][0-9]* mismatches" $(SCAN_DIR)/broken/sim.log || true); \
	if [ $$result = fail ] && [ $$broken -eq 1 ]; then echo "scan shift: the broken chain failed, as it must"; \
	else echo "scan shift: the broken netlist gave $$result with $$broken failing chains"; exit 1; fi

# Flat timing: each mode at each corner in a session of its own. Setup is judged at the slow corner, hold at the
# slow and fast ones, and the typical corner gives the clock slews.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
kit_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
sensor_tag = $(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt))
flat_row_libs = $(call corner_libs,$(call kit_tag,$(1))) $(sketch_row_MACRO_LIBS)
flat_top_libs = $(call flat_row_libs,$(1)) $(LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_$(call sensor_tag,$(1)).lib
flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(1)/$(mode)_$(corner)/summary.tsv))

# Constraints of each level's modes, and the file that they source
ROW_SDC_func ?= $(CONSTRAINTS)/sketch_row_func.sdc
ROW_SDC_shift ?= $(CONSTRAINTS)/sketch_row_shift.sdc
ROW_SDC_base ?= $(CONSTRAINTS)/sketch_row.sdc
TOP_SDC_func ?= $(CONSTRAINTS)/occupancy_sampler_func.sdc
TOP_SDC_shift ?= $(CONSTRAINTS)/occupancy_sampler_shift.sdc
TOP_SDC_base ?= $(CONSTRAINTS)/occupancy_sampler.sdc

# The partition timed alone, with its own constraints
define flat_row_session
$(FLAT_DIR)/sketch_row/$(1)_$(2)/summary.tsv: $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST) flow/flat/flat.tcl \
    $$(ROW_SDC_$(1)) $$(ROW_SDC_base)
	$$(call run_flat,$$(@D),FLAT_DESIGN=sketch_row FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(call flat_row_libs,$(2))" \
	    FLAT_NETLISTS="$(ROW_NETLIST)" FLAT_SPEF=$(ROW_LAYOUT)/6_final.spef FLAT_PARTITIONS= FLAT_PARTITION_SPEF= \
	    FLAT_SDC=$$(ROW_SDC_$(1)) FLAT_TREE=1)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_row_session,$(mode),$(corner)))))

# The top with the four partition copies inside, from the top's netlist and parasitics as exported from its
# database: extracted from the routed layout, or estimated from a placement with ideal clocks
TOP_DATABASE ?= $(TOP_LAYOUT)/6_final.odb
FLAT_TOP_PARASITICS ?= extract
FLAT_TOP_TREE ?= 1
FLAT_TOP_RUN ?= occupancy_sampler
FLAT_TOP = $(FLAT_DIR)/$(FLAT_TOP_RUN)

$(FLAT_TOP)/export/occupancy_sampler.spef: $(TOP_DATABASE) flow/flat/export.tcl $(ROW_LAYOUT)/views/sketch_row_slow.lib
	$(call run_flat_export,$(@D),FLAT_NAME=occupancy_sampler FLAT_DATABASE=$(TOP_DATABASE) \
	    FLAT_LIBS="$(call flat_top_libs,slow) $(ROW_LAYOUT)/views/sketch_row_slow.lib" \
	    FLAT_SDC=$(TOP_SDC_func) FLAT_TREE=$(FLAT_TOP_TREE) FLAT_PARASITICS=$(FLAT_TOP_PARASITICS))

# The partition's configuration, for the budgets that flat timing judges the copies against
FLAT_LIMITS ?= signoff/sketch_row.toml

define flat_top_session
$(FLAT_TOP)/$(1)_$(2)/summary.tsv: $(FLAT_TOP)/export/occupancy_sampler.spef $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST) \
    flow/flat/flat.tcl $$(TOP_SDC_$(1)) $$(TOP_SDC_base)
	$$(call run_flat,$$(@D),FLAT_DESIGN=occupancy_sampler FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	    FLAT_LIBS="$$(call flat_top_libs,$(2))" FLAT_NETLISTS="$(FLAT_TOP)/export/occupancy_sampler.v $(ROW_NETLIST)" \
	    FLAT_SPEF=$(FLAT_TOP)/export/occupancy_sampler.spef FLAT_PARTITIONS="$(TOP_PARTITIONS)" \
	    FLAT_PARTITION_SPEF=$(ROW_LAYOUT)/6_final.spef FLAT_SDC=$$(TOP_SDC_$(1)) \
	    FLAT_TREE=$(FLAT_TOP_TREE))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_top_session,$(mode),$(corner)))))

# The top's report also judges each copy's port groups against the partition's budgets, and fails on any group
# over its budget or whose use it cannot compute
.PHONY: flat-sketch_row flat-occupancy_sampler flat-occupancy_sampler-placed test-flat test-flat-budgets
flat-sketch_row: $(call flat_sessions,sketch_row)
	$(PYTHON) scripts/flat_report.py $(FLAT_DIR)/sketch_row --limits $(FLAT_LIMITS)

flat-occupancy_sampler: $(call flat_sessions,$(FLAT_TOP_RUN))
	$(PYTHON) scripts/flat_report.py $(FLAT_TOP) --limits $(FLAT_LIMITS) \
	    --judge $(TOP_PARTITIONS)

flat-occupancy_sampler-placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-occupancy_sampler TOP_DATABASE=$(TOP_LAYOUT)/4_place.odb \
	    FLAT_TOP_PARASITICS=placement FLAT_TOP_TREE=0 FLAT_TOP_RUN=occupancy_sampler_placed

# Check that flat timing fails on the partition when the core clock's setup uncertainty eats most of the period
test-flat: $(ROW_LAYOUT)/6_final.odb $(ROW_NETLIST)
	$(call run_flat,$(FLAT_DIR)/tight/func_slow,FLAT_DESIGN=sketch_row FLAT_MODE=func FLAT_CORNER=slow \
	    FLAT_LIBS="$(call flat_row_libs,slow)" FLAT_NETLISTS="$(ROW_NETLIST)" FLAT_SPEF=$(ROW_LAYOUT)/6_final.spef \
	    FLAT_PARTITIONS= FLAT_PARTITION_SPEF= FLAT_SDC=tests/cases/flat_tight_func.sdc FLAT_TREE=1)
	$(PYTHON) scripts/flat_report.py $(FLAT_DIR)/tight --limits signoff/sketch_row.toml --sessions func_slow --expect-fail

# Check that the budget verdict fails on a trimmed copy of the 1.0 sessions, two copies with a few ports each, on
# u_row1's ready flag alone (23.7% of the period against 21%), and that a copy missing from the sessions fails
BUDGET_CASE := tests/cases/flat_budget_over

test-flat-budgets:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/flat_report.py $(BUDGET_CASE) --limits signoff/sketch_row.toml --judge u_row0 u_row1 \
	    --out $(CHECKS_DIR)/flat_budget_over.rst --expect-over func:u_row1:row_ready
	@if $(PYTHON) scripts/flat_report.py $(BUDGET_CASE) --limits signoff/sketch_row.toml --judge u_row0 u_row1 u_row2 \
	    --out $(CHECKS_DIR)/flat_budget_missing.rst > $(CHECKS_DIR)/flat_budget_missing.log; then \
	  echo "flat budgets: a copy missing from the sessions passed, so the check is broken"; exit 1; fi
	@grep "no ports of u_row2" $(CHECKS_DIR)/flat_budget_missing.log
	@echo "flat budgets: the missing copy failed, as it must"

# Clock insertion and skew at the registers of the broadcast and result interfaces, from the flat sessions. Sign-off
# holds each level's port registers within 30 ps of that level's mean clock arrival, so the interface registers of
# both levels are held to the same 30 ps from the mean of all registers.
SKEW_LIMIT_PS := 30

.PHONY: skew-sketch_row skew-occupancy_sampler test-skew
skew-sketch_row: $(call flat_sessions,sketch_row)
	$(PYTHON) scripts/interface_skew.py $(FLAT_DIR)/sketch_row --limit $(SKEW_LIMIT_PS)

skew-occupancy_sampler: $(call flat_sessions,$(FLAT_TOP_RUN))
	$(PYTHON) scripts/interface_skew.py $(FLAT_TOP) --limit $(SKEW_LIMIT_PS)

# Check that the skew check fails on a hand-made session in which the copy's broadcast capture register is clocked
# 53 ps after the mean of all registers
test-skew:
	$(PYTHON) scripts/interface_skew.py tests/cases/skew_late_capture --sessions func_slow --limit $(SKEW_LIMIT_PS) \
	    --out $(CHECKS_DIR)/skew_late_capture.rst --expect-fail

# Clock slew at every pin of the top's clock network, partitions included, from the flat sessions
.PHONY: check-clock-slew-occupancy_sampler
check-clock-slew-occupancy_sampler: $(call flat_sessions,$(FLAT_TOP_RUN))
	$(PYTHON) scripts/check_clock_slew.py $(FLAT_TOP)/*/clock_slews_*.tsv \
	    $(foreach mode,$(FLAT_MODES),--sdc $(mode)=$(TOP_SDC_$(mode)))

# Geometry of the routed top: partition pins on track, the sensor free of signals below M7, channels, utilisation,
# routing layers and the SLVT share of both levels
TOP_FINAL_DEF ?= $(TOP_LAYOUT)/6_final.def

.PHONY: check-route-occupancy_sampler test-check-route
check-route-occupancy_sampler: $(TOP_FINAL_DEF) $(ROW_LAYOUT)/6_final.odb
	$(PYTHON) scripts/check_top_route.py --def $(TOP_FINAL_DEF) --partition-lef $(ROW_LAYOUT)/views/sketch_row.lef \
	    --partition-def $(ROW_LAYOUT)/6_final.def

# Check that the route check fails on a copy of the placed top with an M5 signal across the sensor and a wire that
# lands on a far partition's pin 12 nm off its track
test-check-route: $(TOP_LAYOUT)/4_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/route_faults.py --def $(TOP_LAYOUT)/4_place.def --partition-lef $(ROW_LAYOUT)/views/sketch_row.lef \
	    --out $(CHECKS_DIR)/route_faults.def
	$(PYTHON) scripts/check_top_route.py --def $(CHECKS_DIR)/route_faults.def \
	    --partition-lef $(ROW_LAYOUT)/views/sketch_row.lef --expect-fail sensor_corridor pin_tracks

# Scan inputs held off in func mode: every sink of a scan input, through buffers, inverters and the partition
# boundary, must be a flop pin that its next state ignores with scan_en and test_mode at 0. The top's setup false
# path on the rows' core chain inputs rests on this check.
SCAN_INPUT_LIBS = $(LIB_FILES) $(sketch_row_MACRO_LIBS) $(occupancy_sampler_MACRO_LIBS)
SCAN_INPUT_CHECK = $(PYTHON) scripts/check_scan_inputs.py --lib $(SCAN_INPUT_LIBS) --hold scan_en=0 test_mode=0
ROW_CHAIN_INPUTS := scan_in[2] scan_in[4] scan_in[6] scan_in[8]

.PHONY: check-scan-inputs-sketch_row check-scan-inputs-occupancy_sampler test-check-scan-inputs
check-scan-inputs-sketch_row: $(ROW_NETLIST)
	$(SCAN_INPUT_CHECK) --netlist $(ROW_NETLIST) --top sketch_row --from 'scan_in[0]' 'scan_in[1]'

check-scan-inputs-occupancy_sampler: $(TOP_FINAL_NETLIST) $(ROW_NETLIST)
	$(SCAN_INPUT_CHECK) --netlist $(TOP_FINAL_NETLIST) --netlist $(ROW_NETLIST) --top occupancy_sampler \
	    --from $(foreach port,$(ROW_CHAIN_INPUTS),'$(port)')

# Check that the scan input check finds the three faults of a hand-made netlist: an inverted scan enable, a scan
# input into logic and one onto a flop's data pin
test-check-scan-inputs:
	$(SCAN_INPUT_CHECK) --netlist tests/cases/scan_inputs_bad.v --top scan_top --from 'scan_in[2]' --expect-findings 3

# Views of the hand-off: the sensor's against its data sheet, and the top's abstract against the routed top
.PHONY: check-views-sensor check-views-occupancy_sampler test-check-views
check-views-sensor:
	$(PYTHON) scripts/check_views.py

check-views-occupancy_sampler: $(TOP_LAYOUT)/views/occupancy_sampler.lef $(TOP_FINAL_DEF)
	$(PYTHON) scripts/check_views.py --top-lef $(TOP_LAYOUT)/views/occupancy_sampler.lef --top-def $(TOP_FINAL_DEF)

# Check that the view check fails on a sensor abstract with M6 half open and VSSA off its edge, on a slow Liberty
# with one short setup entry, and on a top abstract with the clock pin 48 nm east of where the layout has it
VIEW_FAULTS = $(CHECKS_DIR)/view_faults

test-check-views: $(TOP_LAYOUT)/views/occupancy_sampler.lef $(TOP_FINAL_DEF)
	$(PYTHON) tests/cases/view_faults.py --out $(VIEW_FAULTS) --top-lef $(TOP_LAYOUT)/views/occupancy_sampler.lef
	$(PYTHON) scripts/check_views.py --sensor-lef $(VIEW_FAULTS)/pvt_sensor.lef \
	    $(foreach corner,ss tt ff,--sensor-lib $(corner)=$(VIEW_FAULTS)/pvt_sensor_$(corner).lib) \
	    --top-lef $(VIEW_FAULTS)/occupancy_sampler.lef --top-def $(TOP_FINAL_DEF) \
	    --expect-fail sensor_lef sensor_liberty_ss top_pin_shapes
