# Chained ring simulation with poppy

RING_CHAIN_THREADS := 3
RING_CHAIN_TOP := ring_chain_tb

# ring_chain_simulate FOLDER [BENCH TOP PARAMETERS]: shell text that runs the bench (release 1.1's unless BENCH and
# TOP are given, with each NAME=VALUE of PARAMETERS on its top) on FOLDER/files.f and sets result to pass only on
# exit 0 with the pass line last, and seconds to the time of compile and run
define ring_chain_simulate
echo "ring chain: simulating $(1)/files.f, log in $(1)/sim.log"; \
start=$$EPOCHREALTIME; status=0; \
poppy sim -f $(1)/files.f $(or $(2),$(RING_CHAIN_BENCH)) --top $(or $(3),$(RING_CHAIN_TOP)) $(addprefix -G ,$(4)) \
    --timescale $(RING_CHAIN_TIMESCALE) --threads $(RING_CHAIN_THREADS) --build-threads $(RING_CHAIN_THREADS) \
    --cache $(1)/cache 2>&1 | tee $(1)/sim.log || status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
result=fail; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "$(RING_CHAIN_PASS)" ]; then result=pass; fi
endef
