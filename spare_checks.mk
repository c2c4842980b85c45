# Spare cell islands of release 1.2

SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(SC_LEF)
ROW_SPARE ?= $(BUILD)/sketch_row_spare
TOP_SPARE ?= $(BUILD)/occupancy_sampler_spare
ROW_METAL ?= $(BUILD)/sketch_row_metal
TOP_METAL ?= $(BUILD)/occupancy_sampler_metal
ROW_750 ?= $(BUILD)/sketch_row_750
TOP_750 ?= $(BUILD)/occupancy_sampler_750

.PHONY: check-spares-sketch_row-spare check-spares-occupancy_sampler-spare test-check-spares
.PHONY: check-spares-sketch_row-metal check-spares-occupancy_sampler-metal
.PHONY: check-spares-sketch_row-750 check-spares-occupancy_sampler-750

# Spare base
check-spares-sketch_row-spare: $(ROW_SPARE)/6_final.def
	$(SPARE_CHECK) --def $< --level sketch_row

check-spares-occupancy_sampler-spare: $(TOP_SPARE)/6_final.def
	$(SPARE_CHECK) --def $< --level occupancy_sampler

# Release 1.2, whose metal-only changes must leave every island in place
check-spares-sketch_row-metal: $(ROW_METAL)/6_final.def
	$(SPARE_CHECK) --def $< --level sketch_row

check-spares-occupancy_sampler-metal: $(TOP_METAL)/6_final.def
	$(SPARE_CHECK) --def $< --level occupancy_sampler

# Release 1.3, whose islands are planned anew on its first placement
check-spares-sketch_row-750: $(ROW_750)/6_final.def
	$(SPARE_CHECK) --def $< --level sketch_row

check-spares-occupancy_sampler-750: $(TOP_750)/6_final.def
	$(SPARE_CHECK) --def $< --level occupancy_sampler

# Check that the partition's spare base fails on reach alone once the island nearest the die centre is removed
test-check-spares: $(ROW_SPARE)/6_final.def
	$(SPARE_CHECK) --def $< --level sketch_row --drop-island central --expect-fail reach
