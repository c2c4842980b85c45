# Chained ring: 16 copies of the top in one register ring, at RTL

RING_CHAIN := $(BUILD)/ring_chain
RING_CHAIN_BENCH := $(ECO_TREE)/tb/ring_chain_tb.sv
RING_CHAIN_MODELS := $(foreach model,fakeregfile_128x64 fakeram7_64x256 pvt_sensor ICGx1_ASAP7_75t_R,$(ECO_TREE)/models/$(model).sv)
RING_CHAIN_TIMESCALE := 1ns/1ps
RING_CHAIN_PASS := RING CHAIN PASS
RING_CHAIN_FAIL := RING CHAIN FAIL

include tools/ring_chain.mk

# ring_chain_files DESCRIPTION: the RTL of a design description, then the macro models
ring_chain_files = { $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
    printf '%s\n' $(RING_CHAIN_MODELS); }

# ring_chain_rule TARGET RELEASE DESCRIPTION: the bench on the RTL of DESCRIPTION, in RING_CHAIN/RELEASE
define ring_chain_rule
.PHONY: $(1)
$(1): $$(ECO_TREE)/patched
	@mkdir -p $$(RING_CHAIN)/$(2)
	@$$(call ring_chain_files,$(3)) > $$(RING_CHAIN)/$(2)/files.f
	@$$(call ring_chain_simulate,$$(RING_CHAIN)/$(2)); \
	if [ $$$$result = pass ]; then echo "ring chain: release $(2) passed in $$$$seconds s"; \
	else echo "ring chain: release $(2) failed in $$$$seconds s, simulator exit $$$$status," \
	    "last line $$$$(tail -n 1 $$(RING_CHAIN)/$(2)/sim.log)"; exit 1; fi
endef

# The bench comes from the patched tree in both cases. Release 1.0 takes the locked RTL of design.json.
$(eval $(call ring_chain_rule,ring-chain,1.1,designs/occupancy_sampler_eco.json))
$(eval $(call ring_chain_rule,ring-chain-1.0,1.0,design.json))

# Expect the bench to reach its own verdict on release 1.0 and fail there, where the hop is 3 bits in W0[14:12]
.PHONY: test-ring-chain
test-ring-chain: $(ECO_TREE)/patched
	@if $(MAKE) --no-print-directory ring-chain-1.0; then \
	  echo "ring chain: release 1.0 passed, the bench does not tell the releases apart"; exit 1; fi
	@if [ "$$(tail -n 1 $(RING_CHAIN)/1.0/sim.log)" != "$(RING_CHAIN_FAIL)" ] \
	    || ! grep -q "^ring_chain: MISMATCH" $(RING_CHAIN)/1.0/sim.log; then \
	  echo "ring chain: release 1.0 failed without the bench's verdict"; exit 1; fi
	@echo "ring chain: release 1.0 failed with $$(grep -o '[0-9]* mismatches$$' $(RING_CHAIN)/1.0/sim.log | tail -n 1), as expected"

# Release 1.2: resets in a chain of 3 and in the chip's chain of 16 while a gapless stream of frames passes. The
# words runs reset one instance alone (1 unless RESET_INSTANCE says otherwise), asserted and released at each word
# of a frame. The narrow runs hold the reset of the first instance, instance 1 and the last for exactly the
# minimum of two ring cycles, on an idle ring and at each word. The twice runs reset each of them again, before
# and shortly after it has resynchronised, and the all runs reset every instance together. The bench and the
# models come from release 1.2's patched tree, and the failing runs take the spare base's RTL, whose ring node is
# release 1.1's.
RING_RESET_TREE := $(BUILD)/metal/tree
RING_RESET_BENCH := $(RING_RESET_TREE)/tb/ring_reset_chain_tb.sv
RING_RESET_TOP := ring_reset_chain_tb
RING_RESET_MODELS := $(foreach model,fakeregfile_128x64 fakeram7_64x256 pvt_sensor ICGx1_ASAP7_75t_R \
    TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R,$(RING_RESET_TREE)/models/$(model).sv)

ring_reset_files = { $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
    printf '%s\n' $(RING_RESET_MODELS); }

# ring_reset_rule TARGET NAME DESCRIPTION TREE PARAMETERS: the reset bench on the RTL of DESCRIPTION, with each
# NAME=VALUE of PARAMETERS on its top, in RING_CHAIN/NAME
define ring_reset_rule
.PHONY: $(1)
$(1): $$(RING_RESET_TREE)/patched $(4)/patched
	@mkdir -p $$(RING_CHAIN)/$(2)
	@$$(call ring_reset_files,$(3)) > $$(RING_CHAIN)/$(2)/files.f
	@$$(call ring_chain_simulate,$$(RING_CHAIN)/$(2),$$(RING_RESET_BENCH),$$(RING_RESET_TOP),$(5)); \
	if [ $$$$result = pass ]; then echo "ring chain: $(2) passed in $$$$seconds s"; \
	else echo "ring chain: $(2) failed in $$$$seconds s, simulator exit $$$$status," \
	    "last line $$$$(tail -n 1 $$(RING_CHAIN)/$(2)/sim.log)"; exit 1; fi
endef

RING_RESET_METAL := designs/occupancy_sampler_metal.json
RING_RESET_SPARE := designs/occupancy_sampler_spare.json

$(eval $(call ring_reset_rule,ring-chain-1.2-3,1.2-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3))
$(eval $(call ring_reset_rule,ring-chain-1.2-16,1.2-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16))
$(eval $(call ring_reset_rule,ring-chain-1.2-first-3,1.2-first-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3 RESET_INSTANCE=0))
$(eval $(call ring_reset_rule,ring-chain-1.2-last-3,1.2-last-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3 RESET_INSTANCE=2))
$(eval $(call ring_reset_rule,ring-chain-1.2-first-16,1.2-first-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16 RESET_INSTANCE=0))
$(eval $(call ring_reset_rule,ring-chain-1.2-last-16,1.2-last-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16 RESET_INSTANCE=15))
$(eval $(call ring_reset_rule,ring-chain-1.2-narrow-3,1.2-narrow-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3 SCENARIO='"narrow"'))
$(eval $(call ring_reset_rule,ring-chain-1.2-narrow-16,1.2-narrow-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16 SCENARIO='"narrow"'))
$(eval $(call ring_reset_rule,ring-chain-1.2-twice-3,1.2-twice-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3 SCENARIO='"twice"'))
$(eval $(call ring_reset_rule,ring-chain-1.2-twice-16,1.2-twice-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16 SCENARIO='"twice"'))
$(eval $(call ring_reset_rule,ring-chain-1.2-all-3,1.2-all-3,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=3 SCENARIO='"all"'))
$(eval $(call ring_reset_rule,ring-chain-1.2-all-16,1.2-all-16,$(RING_RESET_METAL),$(BUILD)/metal/tree,INSTANCES=16 SCENARIO='"all"'))
$(eval $(call ring_reset_rule,ring-chain-spare-3,spare-3,$(RING_RESET_SPARE),$(BUILD)/spare/tree,INSTANCES=3))
$(eval $(call ring_reset_rule,ring-chain-spare-16,spare-16,$(RING_RESET_SPARE),$(BUILD)/spare/tree,INSTANCES=16))
$(eval $(call ring_reset_rule,ring-chain-spare-first-3,spare-first-3,$(RING_RESET_SPARE),$(BUILD)/spare/tree,INSTANCES=3 RESET_INSTANCE=0))
$(eval $(call ring_reset_rule,ring-chain-spare-last-3,spare-last-3,$(RING_RESET_SPARE),$(BUILD)/spare/tree,INSTANCES=3 RESET_INSTANCE=2))

RING_RESET_RUNS := 3 16 first-3 last-3 first-16 last-16 narrow-3 narrow-16 twice-3 twice-16 all-3 all-16

.PHONY: ring-chain-1.2
ring-chain-1.2: $(addprefix ring-chain-1.2-,$(RING_RESET_RUNS))

# Keep CI near its time: every scenario on the chain of 3, and instance 1 on the chain of 16
RING_RESET_CI_RUNS := 3 16 first-3 last-3 narrow-3 twice-3 all-3

.PHONY: ring-chain-1.2-ci
ring-chain-1.2-ci: $(addprefix ring-chain-1.2-,$(RING_RESET_CI_RUNS))

# ring_reset_fails TARGET RUN INSTANCE: expect the bench to reach its own verdict on the spare base's run RUN and
# fail there, where the top node of INSTANCE takes the words of passing frames after its reset, before an idle
# cycle has reached it
define ring_reset_fails
.PHONY: $(1)
$(1): $$(RING_RESET_TREE)/patched $$(BUILD)/spare/tree/patched
	@if $$(MAKE) --no-print-directory ring-chain-$(2); then \
	  echo "ring chain: $(2) passed, the bench does not find a node that takes passing words"; exit 1; fi
	@if [ "$$$$(tail -n 1 $$(RING_CHAIN)/$(2)/sim.log)" != "$$(RING_CHAIN_FAIL)" ] || ! grep -q \
	    "^ring_reset_chain: MISMATCH (resync) .*instance $(3) top .*before an idle cycle resynchronised it" \
	    $$(RING_CHAIN)/$(2)/sim.log; then \
	  echo "ring chain: $(2) failed without the bench's verdict on passing words at instance $(3)"; exit 1; fi
	@echo "ring chain: $(2) failed as expected, with" \
	    "$$$$(grep -o '[0-9]* mismatches (resync)$$$$' $$(RING_CHAIN)/$(2)/sim.log) and" \
	    "$$$$(grep -o '[0-9]* mismatches (passing)$$$$' $$(RING_CHAIN)/$(2)/sim.log || echo '0 mismatches (passing)')"
endef

$(eval $(call ring_reset_fails,test-ring-chain-spare-3,spare-3,1))
$(eval $(call ring_reset_fails,test-ring-chain-spare-first-3,spare-first-3,0))
$(eval $(call ring_reset_fails,test-ring-chain-spare-last-3,spare-last-3,2))

.PHONY: test-ring-chain-1.2
test-ring-chain-1.2: test-ring-chain-spare-3 test-ring-chain-spare-first-3 test-ring-chain-spare-last-3
