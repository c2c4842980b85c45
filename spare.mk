# Release 1.2: the spare base, an all-layer ECO of the release 1.1 layouts, and release 1.2, a metal-only ECO of it

# Patched trees: the spare base's RTL is release 1.1's with the patches of eco/spare, and release 1.2's adds those
# of eco/metal. Release 1.1's tree keeps only its own patches (eco/*.patch).
SPARE := $(BUILD)/spare
METAL := $(BUILD)/metal
SPARE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/spare/*.patch))
METAL_PATCHES := $(SPARE_PATCHES) $(sort $(wildcard eco/metal/*.patch))

# patched_tree FOLDER PATCHES: a patched copy of the RTL, benches and models, remade when a patch or source changes
define patched_tree
$(1)/tree.sha: FORCE
	@$$(STAMP) $$@ $(2) $$(ECO_SOURCES)

$(1)/tree/patched: $(1)/tree.sha
	@rm -rf $(1)/tree
	@mkdir -p $(1)/tree
	@cp -r rtl tb model models $(1)/tree/
	@for patch in $(2); do \
	  echo "eco: applying $$$$patch"; \
	  patch -p1 -s -d $(1)/tree --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(eval $(call patched_tree,$(SPARE),$(SPARE_PATCHES)))
$(eval $(call patched_tree,$(METAL),$(METAL_PATCHES)))

.PHONY: spare-tree metal-tree
spare-tree: $(SPARE)/tree/patched
metal-tree: $(METAL)/tree/patched

# Sources of each level in a patched tree: the release's, and the metal revision cells
REVISION_SOURCES := rtl/lib/metal_revision.sv
tree_sources = $(addprefix $(1)/tree/,$($(2)_SOURCES) $(REVISION_SOURCES))

ROW_SPARE := $(BUILD)/sketch_row_spare
TOP_SPARE := $(BUILD)/occupancy_sampler_spare
ROW_METAL := $(BUILD)/sketch_row_metal
TOP_METAL := $(BUILD)/occupancy_sampler_metal

# tree_synth_rules LEVEL TREE FOLDER: synthesis of a level from a patched tree, with the release 1.0 settings
define tree_synth_rules
$(3)/synth/inputs.sha: $(2)/tree/patched FORCE
	@$$(STAMP) $$@ $$(call tree_sources,$(2),$(1)) $$($(1)_MACRO_LIBS) $$(CONSTRAINTS)/$(1).sdc \
	    $$(CONSTRAINTS)/$(1)_flow.sdc $$(SYNTH_SCRIPT) --word "$$(LIB_FILES) $$(TOOL_WORDS) $$($(1)_BLACKBOXES)"

$(3)/synth/$(1).v: $(3)/synth/inputs.sha
	$$(call run_synth_as,$(1),$(3),$$(call tree_sources,$(2),$(1)))
endef
$(eval $(call tree_synth_rules,sketch_row,$(SPARE),$(ROW_SPARE)))
$(eval $(call tree_synth_rules,occupancy_sampler,$(SPARE),$(TOP_SPARE)))
$(eval $(call tree_synth_rules,sketch_row,$(METAL),$(ROW_METAL)))
$(eval $(call tree_synth_rules,occupancy_sampler,$(METAL),$(TOP_METAL)))

.PHONY: synth-spare synth-metal
synth-spare: $(ROW_SPARE)/synth/sketch_row.v $(TOP_SPARE)/synth/occupancy_sampler.v
synth-metal: $(ROW_METAL)/synth/sketch_row.v $(TOP_METAL)/synth/occupancy_sampler.v

# The function checks of the spare base and release 1.2 read their patched trees
function-sketch_row_spare function-occupancy_sampler_spare: $(SPARE)/tree/patched
function-sketch_row_metal function-occupancy_sampler_metal: $(METAL)/tree/patched

include spare_layout.mk
