# Scan shift simulation with poppy

SCAN_SHIFT_THREADS := 2
SCAN_SHIFT_SEED := 1
SCAN_SHIFT_PASS := SCAN SHIFT PASS

# scan_shift_simulate FOLDER: shell text that runs the bench of FOLDER/files.f and sets result to pass only on
# exit 0 with the pass line last
define scan_shift_simulate
echo "scan shift: simulating $(1)/files.f, log in $(1)/sim.log"; \
status=0; \
poppy sim -f $(1)/files.f --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) -nospecify --timescale 1ns/1ps \
    --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --cache $(1)/cache 2>&1 \
    | tee $(1)/sim.log | grep --line-buffered "^scan_shift:\|^ERROR" || status=$$?; \
if ! grep -q "^SCAN SHIFT" $(1)/sim.log; then status=1; fi; \
result=fail; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "$(SCAN_SHIFT_PASS)" ]; then result=pass; fi
endef
