# Top bench of releases 1.2 and 1.3 in each start mode of the simulator and of the two-state build

BENCH_MODES_DIR ?= $(BUILD)/bench_modes
BENCH_MODES_JOBS ?= 6
BENCH_MODES_DESIGN := designs/occupancy_sampler_metal.json

# bench_modes_files DESCRIPTION: the bench's include folders, the RTL with its macro and cell models, then the bench
bench_modes_files = $(XCHECK_PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
    print("\n".join(["+incdir+" + path for path in bench["inc"]]))' $(1); \
    $(call xcheck_files,$(1)); \
    $(XCHECK_PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1)

# one_flow from 16 random starts and contention with seeds 1 to 16, in four states with the minimum tree or the
# whole top in two states from a random start, in four states from zero, and in the two-state build from zero and
# from random starts. The unknown start runs too, as a listed miss.
.PHONY: check-bench-modes
check-bench-modes: $(METAL)/tree/patched
	@rm -rf $(BENCH_MODES_DIR)
	@mkdir -p $(BENCH_MODES_DIR)
	@{ $(call bench_modes_files,$(BENCH_MODES_DESIGN)); } > $(BENCH_MODES_DIR)/files.f
	@echo "bench modes: files of $(BENCH_MODES_DESIGN) in $(BENCH_MODES_DIR)/files.f"
	@bash tools/bench_modes.sh $(BENCH_MODES_DIR) $(BENCH_MODES_JOBS) $(BENCH_MODES_DIR)/files.f 0.8 miss

# The same runs on release 1.3's patched tree, where the held id resets and the unknown start must pass like every
# other run. The bench takes the first clock's period of the design, as the sign-off passes it.
BENCH_MODES_1_3_DIR ?= $(BUILD)/bench_modes_1.3
BENCH_MODES_1_3_DESIGN ?= designs/occupancy_sampler_750.json
bench_modes_period = $(XCHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)

# Both trees are made, so that the 1.3 expectations can also be run on release 1.2's description
.PHONY: check-bench-modes-1.3
check-bench-modes-1.3: $(BUILD)/r13/tree/patched $(METAL)/tree/patched
	@rm -rf $(BENCH_MODES_1_3_DIR)
	@mkdir -p $(BENCH_MODES_1_3_DIR)
	@{ $(call bench_modes_files,$(BENCH_MODES_1_3_DESIGN)); } > $(BENCH_MODES_1_3_DIR)/files.f
	@period=$$($(call bench_modes_period,$(BENCH_MODES_1_3_DESIGN))) && \
	echo "bench modes: files of $(BENCH_MODES_1_3_DESIGN) in $(BENCH_MODES_1_3_DIR)/files.f, period $$period ns" && \
	bash tools/bench_modes.sh $(BENCH_MODES_1_3_DIR) $(BENCH_MODES_JOBS) $(BENCH_MODES_1_3_DIR)/files.f $$period pass

# sustained_slot, one full slot under a sustained load, with seeds 1 to 8 at 0.75 and 0.8 ns. The sign-off's list
# holds at most the specification's twelve runs, so the test runs here.
SUSTAINED_DIR ?= $(BUILD)/sustained_slot
SUSTAINED_SEEDS ?= 1 2 3 4 5 6 7 8
.PHONY: check-sustained-slot
check-sustained-slot: $(BUILD)/r13/tree/patched
	@rm -rf $(SUSTAINED_DIR)
	@mkdir -p $(SUSTAINED_DIR)
	@{ $(call bench_modes_files,$(BENCH_MODES_1_3_DESIGN)); } > $(SUSTAINED_DIR)/files.f
	bash tools/bench_seeds.sh $(SUSTAINED_DIR) $(BENCH_MODES_JOBS) $(SUSTAINED_DIR)/files.f sustained_slot \
	    "$(SUSTAINED_SEEDS)" "0.75 0.8"
