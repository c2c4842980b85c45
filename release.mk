# Sign-off and hand-off

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK ?=

# Both levels from RTL to GDS, with the partition's ECO stage and the views that the top is built and signed off with
.PHONY: layouts
layouts: gds-sketch_row views-sketch_row gds-occupancy_sampler views-occupancy_sampler

# Whole sign-off of a level, into the folder under build/signoff that the top's levels check reads for the partition.
# Only SIGNOFF PASS passes here. With SIGNOFF_LOCK set, the run waits for that lock file first.
signoff_verdict = $(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
    print(f"signoff: {sys.argv[2]} {verdict}"); sys.exit(verdict != "PASS")' $(SIGNOFF_DIR)/$(1)/report.json $(1)

.PHONY: signoff-sketch_row signoff-occupancy_sampler
signoff-sketch_row: $(ROW)/6_final.gds
	$(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run signoff/sketch_row.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_DIR)/sketch_row || true
	@$(call signoff_verdict,sketch_row)

signoff-occupancy_sampler: $(TOP)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/sketch_row_$(corner).lib)
	$(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run signoff/occupancy_sampler.toml -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/occupancy_sampler || true
	@$(call signoff_verdict,occupancy_sampler)

# Whole sign-off of each ECO level, the partition's first, since the top's levels check reads its report
.PHONY: signoff-sketch_row_eco signoff-occupancy_sampler_eco
signoff-sketch_row_eco: $(ROW_ECO)/6_final.gds $(ROW_ECO_VIEWS) $(ECO_TREE)/patched
	$(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run signoff/sketch_row_eco.toml -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sketch_row_eco || true
	@$(call signoff_verdict,sketch_row_eco)

signoff-occupancy_sampler_eco: $(TOP_ECO)/6_final.gds $(ROW_ECO_VIEWS) $(ECO_TREE)/patched
	$(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run signoff/occupancy_sampler_eco.toml -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/occupancy_sampler_eco || true
	@$(call signoff_verdict,occupancy_sampler_eco)

# The project's own checks of the built layouts
OWN_SIGNOFF_CHECKS := check-floorplan-sketch_row check-scan-sketch_row check-clock-slew-sketch_row \
    scan-shift-sketch_row flat-sketch_row skew-sketch_row \
    check-floorplan-occupancy_sampler check-scan-occupancy_sampler check-route-occupancy_sampler \
    scan-shift-occupancy_sampler flat-occupancy_sampler check-clock-slew-occupancy_sampler skew-occupancy_sampler \
    xcheck-sketch_row xcheck-occupancy_sampler check-views-sensor check-views-occupancy_sampler \
    check-scan-inputs-sketch_row check-scan-inputs-occupancy_sampler
SIGNOFF_STEPS_1_0 := layouts signoff-sketch_row signoff-occupancy_sampler $(OWN_SIGNOFF_CHECKS)

# Release 1.1: the release 1.0 layouts, the ECO of both levels with their views, their whole sign-off and the own
# checks on the ECO layouts, the chained ring among them
.PHONY: eco-layouts
eco-layouts: layouts layout-sketch_row-eco layout-occupancy_sampler-eco

SIGNOFF_STEPS_1_1 := layouts eco-layouts signoff-sketch_row_eco signoff-occupancy_sampler_eco $(OWN_ECO_CHECKS)

# Whole sign-off of each level of the spare base and of release 1.2, the partition's first each time
define signoff_level_rule
.PHONY: signoff-$(1)
signoff-$(1): $(2)
	$$(if $$(SIGNOFF_LOCK),flock $$(SIGNOFF_LOCK)) signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) \
	    $$(SIGNOFF_FLAGS) --out $$(SIGNOFF_DIR)/$(1) || true
	@$$(call signoff_verdict,$(1))
endef
$(eval $(call signoff_level_rule,sketch_row_spare,layout-sketch_row-spare))
$(eval $(call signoff_level_rule,occupancy_sampler_spare,layout-occupancy_sampler-spare))
$(eval $(call signoff_level_rule,sketch_row_metal,layout-sketch_row-metal))
$(eval $(call signoff_level_rule,occupancy_sampler_metal,layout-occupancy_sampler-metal))
$(eval $(call signoff_level_rule,sketch_row_750,layout-sketch_row-750))
$(eval $(call signoff_level_rule,occupancy_sampler_750,layout-occupancy_sampler-750))

# Own checks of the spare base and of releases 1.2 and 1.3: release 1.1's checks on their folders, with their trees
# and the constraints of each (ROW_SDC_750 and TOP_SDC_750 in r13_checks.mk)
ROW_SDC_spare := ROW_SDC_shift=$(CONSTRAINTS)/sketch_row_eco_shift.sdc
ROW_SDC_metal := ROW_SDC_func=$(CONSTRAINTS)/sketch_row_metal_func.sdc ROW_SDC_shift=$(CONSTRAINTS)/sketch_row_metal_shift.sdc
# release_check_rules NAME ROW_FOLDER TOP_FOLDER TREE [ROW_STEM]: the partition's clock slews are read with
# ROW_STEM_MODE.sdc in each mode, sketch_row_MODE.sdc unless given
define release_check_rules
$(1)_CHECK_SETTINGS = ROW_LAYOUT=$(2) TOP_LAYOUT=$(3) CHECKS_DIR=$$(BUILD)/checks_$(1) \
    FLAT_LIMITS=signoff/sketch_row_$(1).toml $$(ROW_SDC_$(1)) $$(TOP_SDC_$(1)) \
    XCHECK_DIR=$$(BUILD)/xcheck_$(1) sketch_row_XCHECK_DESIGN=designs/sketch_row_$(1).json \
    occupancy_sampler_XCHECK_DESIGN=designs/occupancy_sampler_$(1).json

.PHONY: $$(addprefix $(1)-,$$(ECO_RELEASE_CHECKS))
$$(addprefix $(1)-,$$(ECO_RELEASE_CHECKS)): $(1)-%: $(4)/tree/patched
	@$$(MAKE) --no-print-directory $$* $$($(1)_CHECK_SETTINGS)

$(2)/reports/clock_slews_%.tsv: $(2)/6_final.odb $$(FLOW)/sketch_row/clock_slews.tcl \
    $$(CONSTRAINTS)/$(or $(5),sketch_row)_%.sdc
	$$(call run_pnr_in,sketch_row,$(2),clock_slews,clock_slews_$$*,CLOCK_MODE=$$* \
	    SDC_FILE=$$(CONSTRAINTS)/$(or $(5),sketch_row)_$$*.sdc)

.PHONY: check-clock-slew-sketch_row-$(1) check-scan-sketch_row-$(1) check-scan-occupancy_sampler-$(1)
check-clock-slew-sketch_row-$(1): $$(foreach mode,$$(CLOCK_MODES),$(2)/reports/clock_slews_$$(mode).tsv)
	$$(PYTHON) scripts/check_clock_slew.py $$^ \
	    $$(foreach mode,$$(CLOCK_MODES),--sdc $$(mode)=$$(CONSTRAINTS)/$(or $(5),sketch_row)_$$(mode).sdc)

check-scan-sketch_row-$(1): $(2)/6_final.odb $(2)/reports/scan_chains.txt
	$$(PYTHON) scripts/check_scan_chains.py --def $(2)/6_final.def --chains $(2)/reports/scan_chains.txt

check-scan-occupancy_sampler-$(1): $(3)/6_final.odb $(3)/reports/scan_chains.txt
	$$(PYTHON) scripts/check_scan_chains.py --def $(3)/6_final.def --chains $(3)/reports/scan_chains.txt

OWN_CHECKS_$(1) := check-clock-slew-sketch_row-$(1) check-scan-sketch_row-$(1) check-scan-occupancy_sampler-$(1) \
    check-spares-sketch_row-$(1) check-spares-occupancy_sampler-$(1) $$(addprefix $(1)-,$$(ECO_RELEASE_CHECKS))
endef
$(eval $(call release_check_rules,spare,$(ROW_SPARE),$(TOP_SPARE),$(SPARE)))
$(eval $(call release_check_rules,metal,$(ROW_METAL),$(TOP_METAL),$(METAL)))
$(eval $(call release_check_rules,750,$(ROW_750),$(TOP_750),$(R13),sketch_row_750))
OWN_CHECKS_750 += $(R13_FLOORPLAN_CHECKS) test-flat-least-budget $(R13_HANDOFF_CHECKS) test-check-handoff-references \
    check-answer-reset-sketch_row_750 check-answer-reset-occupancy_sampler_750 test-check-answer-reset check-sustained-slot

# Release 1.1's layouts as they rebuild, against the final DEFs of its release run r18 (runs/r18_defs.sha256, as
# sha256sum wrote it in that run's build folder)
.PHONY: check-release-1.1
check-release-1.1: $(ROW_ECO)/6_final.odb $(TOP_ECO)/6_final.odb
	$(PYTHON) scripts/check_release_defs.py --digests runs/r18_defs.sha256 --build $(BUILD)

# Release 1.2's spare base and metal-only layouts as they rebuild, against the final DEFs of its release run r20
# (runs/r20_defs.sha256, as sha256sum wrote it in that run's build folder)
.PHONY: check-release-1.2
check-release-1.2: $(ROW_SPARE)/6_final.odb $(TOP_SPARE)/6_final.odb $(ROW_METAL)/6_final.odb $(TOP_METAL)/6_final.odb
	$(PYTHON) scripts/check_release_defs.py --digests runs/r20_defs.sha256 --build $(BUILD)

# Release 1.3's layouts as they rebuild, against the final DEFs of its release run r37 (runs/r37_defs.sha256, as
# sha256sum wrote it in that run's build folder)
.PHONY: check-release-1.3
check-release-1.3: $(ROW_750)/6_final.odb $(TOP_750)/6_final.odb
	$(PYTHON) scripts/check_release_defs.py --digests runs/r37_defs.sha256 --build $(BUILD)

# Release 1.2: releases 1.0 and 1.1 rebuilt, the spare base and release 1.2 built, the whole sign-off of both levels
# of the spare base and then of release 1.2, the spare base's own checks, and release 1.2's own checks with the
# chained ring's reset case
.PHONY: spare-layouts metal-layouts
spare-layouts: eco-layouts layout-sketch_row-spare layout-occupancy_sampler-spare
metal-layouts: spare-layouts layout-sketch_row-metal layout-occupancy_sampler-metal

OWN_RELEASE_CHECKS := check-release-1.0 check-release-1.1 check-release-1.2 check-floorplan-sketch_row check-floorplan-occupancy_sampler \
    check-views-sensor test-check-spares test-metal-eco-refuses ring-chain ring-chain-1.2 test-ring-chain-1.2 \
    check-bench-modes test-walk-window
SIGNOFF_STEPS_1_2 := layouts eco-layouts spare-layouts metal-layouts signoff-sketch_row_spare \
    signoff-occupancy_sampler_spare signoff-sketch_row_metal signoff-occupancy_sampler_metal \
    $(OWN_CHECKS_spare) $(OWN_CHECKS_metal) $(OWN_RELEASE_CHECKS)

# Release 1.3: releases 1.0 to 1.2 rebuilt, since the earlier releases' checks and the [frozen] tables of 1.3 read
# them, release 1.3 built, the whole sign-off of its partition and then of its top, and its own checks. The step
# that builds release 1.3 ends in "layouts", so that run_steps runs nothing after it if it fails.
.PHONY: r13-layouts
r13-layouts: metal-layouts layouts-750

OWN_RELEASE_CHECKS_1_3 := check-release-1.0 check-release-1.1 check-release-1.2 check-release-1.3 check-views-sensor test-check-spares \
    check-bench-modes-1.3
SIGNOFF_STEPS := layouts eco-layouts spare-layouts metal-layouts r13-layouts signoff-sketch_row_750 \
    signoff-occupancy_sampler_750 $(OWN_CHECKS_750) $(OWN_RELEASE_CHECKS_1_3)

# run_steps STEPS: every step runs, each in a make of its own, and the summary at the end gives each step's verdict.
# Steps after a failed build are not run, since each would only try the same build again. The sign-off
# configurations name their layouts under build/, so BUILD must stay at its default (build may be a link).
define run_steps
	@if [ "$(BUILD)" != build ]; then echo "signoff: the sign-off configurations read build/, not $(BUILD)"; exit 1; fi
	@mkdir -p $(SIGNOFF_DIR)/steps; \
	printf "step\tverdict\tseconds\n" > $(SIGNOFF_DIR)/summary.tsv; \
	built=1; \
	for step in $(1); do \
	  if [ $$built = 0 ]; then printf "%s\tnot run\t0\n" $$step >> $(SIGNOFF_DIR)/summary.tsv; continue; fi; \
	  echo "signoff: $$step, log in $(SIGNOFF_DIR)/steps/$$step.log"; \
	  start=$$(date +%s); verdict=pass; \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee $(SIGNOFF_DIR)/steps/$$step.log || verdict=fail; \
	  printf "%s\t%s\t%s\n" $$step $$verdict $$(( $$(date +%s) - start )) >> $(SIGNOFF_DIR)/summary.tsv; \
	  echo "signoff: $$step $$verdict"; \
	  case $$step in *layouts) if [ $$verdict = fail ]; then built=0; fi;; esac; \
	done
	@echo "signoff: summary in $(SIGNOFF_DIR)/summary.tsv"
	@column -t -s "$$(printf '\t')" $(SIGNOFF_DIR)/summary.tsv
	@if awk -F '\t' 'NR > 1 && $$2 != "pass"' $(SIGNOFF_DIR)/summary.tsv | grep -q .; then echo "signoff: FAIL"; exit 1; fi
	@echo "signoff: PASS"
endef

# Sign-off of release 1.3, and of releases 1.2, 1.1 and 1.0 as they were released
.PHONY: signoff signoff-1.2 signoff-1.1 signoff-1.0
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

signoff-1.2:
	$(call run_steps,$(SIGNOFF_STEPS_1_2))

signoff-1.1:
	$(call run_steps,$(SIGNOFF_STEPS_1_1))

signoff-1.0:
	$(call run_steps,$(SIGNOFF_STEPS_1_0))

# Hand-off: each level's final database, DEF, GDS and netlist, its abstract, timing views and parasitics at every
# corner, and its constraints of each mode, with the sensor's views and a manifest of every file
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= handoff-$(shell date -u +%Y%m%dT%H%M%SZ)

# handoff_level LEVEL FOLDER: --file DEST SOURCE LOG for each file of the level's layout in FOLDER
handoff_level = \
    --file $(1)/$(1).odb $(2)/6_final.odb $(2)/logs/final.log \
    --file $(1)/$(1).def $(2)/6_final.def $(2)/logs/final.log \
    --file $(1)/$(1).v $(2)/6_final.v $(2)/logs/final.log \
    --file $(1)/$(1).gds $(2)/6_final.gds $(2)/logs/gds.log \
    --file $(1)/$(1).lef $(2)/views/$(1).lef $(2)/logs/views_slow.log \
    $(foreach corner,$(VIEW_CORNERS), \
        --file $(1)/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).lib $(2)/logs/views_$(corner).log \
        --file $(1)/$(1)_$(corner).spef $(2)/views/$(1)_$(corner).spef $(2)/logs/views_$(corner).log) \
    $(foreach mode,$(CLOCK_MODES), \
        --file $(1)/$(1)_$(mode).sdc $(2)/constraints/$(1)_$(mode).sdc $(2)/logs/constraints_$(mode).log)

handoff_sensor = --file pvt_sensor/pvt_sensor.lef views/pvt_sensor.lef - \
    $(foreach corner,ss tt ff,--file pvt_sensor/pvt_sensor_$(corner).lib views/pvt_sensor_$(corner).lib -) \
    --file pvt_sensor/pvt_sensor.v views/pvt_sensor.v - --file pvt_sensor/pvt_sensor.sv models/pvt_sensor.sv -

handoff_inputs = $(2)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib) \
    $(foreach mode,$(CLOCK_MODES),$(2)/constraints/$(1)_$(mode).sdc)

# handoff_rule TARGET ROW_FOLDER TOP_FOLDER [NOTES] [FILES]: the hand-off of one release's layouts, with its notes
# and FILES (more --file DEST SOURCE LOG triples) if given
define handoff_rule
.PHONY: $(1)
$(1): $$(call handoff_inputs,sketch_row,$(2)) $$(call handoff_inputs,occupancy_sampler,$(3)) $(4)
	$$(PYTHON) scripts/manifest.py --out $$(HANDOFF) --run $$(HANDOFF_RUN) \
	    $$(call handoff_level,sketch_row,$(2)) $$(call handoff_level,occupancy_sampler,$(3)) $$(handoff_sensor) \
	    $(if $(4),--file NOTES.rst $(4) $(4:.rst=.log)) $(5)
	$$(PYTHON) scripts/check_views.py --sensor-lef $$(HANDOFF)/pvt_sensor/pvt_sensor.lef \
	    $$(foreach corner,ss tt ff,--sensor-lib $$(corner)=$$(HANDOFF)/pvt_sensor/pvt_sensor_$$(corner).lib) \
	    --sensor-netlist $$(HANDOFF)/pvt_sensor/pvt_sensor.v --sensor-model $$(HANDOFF)/pvt_sensor/pvt_sensor.sv \
	    --top-lef $$(HANDOFF)/occupancy_sampler/occupancy_sampler.lef --top-def $$(HANDOFF)/occupancy_sampler/occupancy_sampler.def
endef

# Notes of releases 1.3 and 1.2: the REVISION value, the spare inventory of both levels and the next metal-only
# change, for which release 1.3 has no rules of its own yet
HANDOFF_NOTES_1_3 := $(BUILD)/handoff_notes/release_1.3.rst
HANDOFF_NOTES_1_2 := $(BUILD)/handoff_notes/release_1.2.rst

$(HANDOFF_NOTES_1_3): $(ROW_750)/6_final.odb $(TOP_750)/6_final.odb scripts/handoff_notes.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_notes.py --level sketch_row $(ROW_750)/6_final.def \
	    --level occupancy_sampler $(TOP_750)/6_final.def --release 1.3 --revision 0x1300 --no-metal-rules \
	    --out $@ | tee $(@:.rst=.log)

$(HANDOFF_NOTES_1_2): $(ROW_METAL)/6_final.odb $(TOP_METAL)/6_final.odb scripts/handoff_notes.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_notes.py --level sketch_row $(ROW_METAL)/6_final.def \
	    --level occupancy_sampler $(TOP_METAL)/6_final.def --release 1.2 --revision 0x1201 --out $@ | tee $(@:.rst=.log)

# The partition's port budgets of release 1.3, as the repository holds them: the shares of the period that its
# constraints leave outside each port group, and the same budgets in its sign-off configuration
HANDOFF_BUDGETS_1_3 := $(foreach file,$(CONSTRAINTS)/sketch_row_750.sdc signoff/sketch_row_750.toml, \
    --file sketch_row/budgets/$(notdir $(file)) $(file) -)

# Release 1.3 from its layouts, release 1.2 from the metal-only ECO's, and releases 1.1 and 1.0 as they were
# handed off
$(eval $(call handoff_rule,handoff,$(ROW_750),$(TOP_750),$(HANDOFF_NOTES_1_3),$(HANDOFF_BUDGETS_1_3)))
$(eval $(call handoff_rule,handoff-1.2,$(ROW_METAL),$(TOP_METAL),$(HANDOFF_NOTES_1_2)))
$(eval $(call handoff_rule,handoff-1.1,$(ROW_ECO),$(TOP_ECO)))
$(eval $(call handoff_rule,handoff-1.0,$(ROW),$(TOP)))
