handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# levels of each revision, as LEVEL:FOLDER where a level comes from a build folder of another name
HANDOFF_REVISIONS ?= base
HANDOFF_base = lookup_bank search_reorder route_lookup
HANDOFF_eco = lookup_bank:lookup_bank_eco search_reorder route_lookup:route_lookup_eco

# files named in each manifest with their hashes, not copied
HANDOFF_RECORDS_base = runs/signoff.csv runs/r08_partitions_32.rst runs/r09_top_32.rst
HANDOFF_RECORDS_eco = eco flow/eco.mk flow/scripts/eco_dump.tcl flow/scripts/eco_patch.py \
  flow/scripts/eco.tcl $(BUILD)/lookup_bank_eco/reports/equiv_result.txt runs/signoff.csv \
  runs/r10_eco.rst

handoff_level = $(firstword $(subst :, ,$(1)))
handoff_folder = $(lastword $(subst :, ,$(1)))
handoff_field = $(word $(1),$(subst :, ,$(2)))

# build folder of a level in a revision
revision_folder = $(call handoff_folder,$(or $(filter $(2):%,$(HANDOFF_$(1))),$(2)))

# the partitions' timing views as a revision's top reads them: revision, top, corner
revision_block_libs = $(foreach block,$($(2)_BLOCKS),\
  $(BUILD)/$(call revision_folder,$(1),$(block))/views/$(block)_$(3).lib)

handoff_views = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1).limits.toml

# every LEVEL:FOLDER pair once, and the tops among them with their revision
handoff_pairs = $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(call handoff_level,$(entry)):$(call handoff_folder,$(entry)))))
handoff_tops = $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(if $($(call handoff_level,$(entry))_BLOCKS),\
  $(revision):$(call handoff_level,$(entry)):$(call handoff_folder,$(entry))))))

# parasitics of the routed database, one extraction a corner
# The kit's extraction rules hold a single model, so every corner extracts with model 0 and
# the three files agree. A kit with a model for each corner needs only these numbers changed.
RC_MODEL_slow = 0
RC_MODEL_typical = 0
RC_MODEL_fast = 0

define parasitics_rules
$(BUILD)/$(2)/parasitics.sha256: FORCE $(BUILD)/$(2)/final.odb
	@$(stage_hash) $$@ $(BUILD)/$(2)/final.odb flow/scripts/parasitics.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  --value "models=$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(RC_MODEL_$(corner)))" \
	  --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(2)/views/$(1)_%.spef: $(BUILD)/$(2)/parasitics.sha256
	@mkdir -p $(BUILD)/$(2)/views $(BUILD)/$(2)/logs
	THREADS=$(THREADS) BUILD_DIR=$(BUILD)/$(2) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$* RC_MODEL=$$(RC_MODEL_$$*) \
	SPEF=$$@.tmp $(PNR_RUN) flow/scripts/parasitics.tcl 2>&1 | tee $(BUILD)/$(2)/logs/parasitics_$$*.log
	mv $$@.tmp $$@
endef

# abstract and timing models of a top, one session a corner, on the views of its
# revision's partitions: revision, top, folder
define top_views_rules
$(2)_ABSTRACT_ENV_$(3) = LEVEL=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(3) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(2))" \
  DONT_USE="$(SCAN_DONT_USE)" SDC=$$($(2)_SDC)

$(BUILD)/$(3)/abstract.sha256: FORCE $(BUILD)/$(3)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(call revision_block_libs,$(1),$(2),$(corner)))
	@$(stage_hash) $$@ $(BUILD)/$(3)/final.odb $(BUILD)/$(3)/final.spef $$($(2)_SDC) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/abstract.tcl flow/$(2)/setup.tcl $(call macro_lefs,$(2)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call revision_block_libs,$(1),$(2),$(corner))) \
	  --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(3)/views/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(3)/views/$(2)_$(corner).lib) &: \
    $(BUILD)/$(3)/abstract.sha256
	@mkdir -p $(BUILD)/$(3)/views $(BUILD)/$(3)/logs
	$$($(2)_ABSTRACT_ENV_$(3)) LIBERTY="$(SS_LIBS) $(call revision_block_libs,$(1),$(2),slow)" CORNER=slow \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(3)/logs/abstract_slow.log
	$$($(2)_ABSTRACT_ENV_$(3)) LIBERTY="$(FF_LIBS) $(call revision_block_libs,$(1),$(2),fast)" CORNER=fast \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(3)/logs/abstract_fast.log
	$$($(2)_ABSTRACT_ENV_$(3)) LIBERTY="$(TT_LIBS) $(call revision_block_libs,$(1),$(2),typical)" CORNER=typical \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(3)/logs/abstract_typical.log
endef

# copies of one level's views and their manifest: revision, level, folder
define handoff_rules
handoff_files_$(1)_$(2) = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_views,$(2)))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(BUILD)/$(3)/final.gds
$(HANDOFF)/$(1)/$(2)/$(2).v: $(BUILD)/$(3)/final.v
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib: $(BUILD)/$(3)/views/$(2)_$(corner).lib
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef: $(BUILD)/$(3)/views/$(2)_$(corner).spef)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc: flow/constraints/$(2)_$(mode).sdc)
$(HANDOFF)/$(1)/$(2)/$(2).limits.toml: signoff/$(2).limits.toml

$$(filter-out %.lef,$$(handoff_files_$(1)_$(2))):
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@

# the abstract as the top reads it, obstructions cut back to the outline
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(BUILD)/$(3)/views/$(2).lef flow/scripts/block_lef.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/block_lef.py --lef $$< --out $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(2)/manifest.txt: FORCE $$(handoff_files_$(1)_$(2)) flow/scripts/handoff_manifest.py
	$(PYTHON) flow/scripts/handoff_manifest.py --level $(2) --revision $(1) --folder $$(@D) \
	  --views $(call handoff_views,$(2)) --records $(HANDOFF_RECORDS_$(1)) --out $$@
endef

top_views = $(call top_views_rules,$(call handoff_field,1,$(1)),$(call handoff_field,2,$(1)),$(call handoff_field,3,$(1)))

$(foreach pair,$(handoff_pairs),\
  $(eval $(call parasitics_rules,$(call handoff_level,$(pair)),$(call handoff_folder,$(pair)))))
$(foreach top,$(handoff_tops),$(eval $(call top_views,$(top))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(eval $(call handoff_rules,$(revision),$(call handoff_level,$(entry)),$(call handoff_folder,$(entry))))))

HANDOFF_MANIFESTS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(HANDOFF)/$(revision)/$(call handoff_level,$(entry))/manifest.txt))

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_MANIFESTS)

# the manifest must refuse a folder that lacks a view or holds another level's or corner's view
HANDOFF_SELFTEST = $(BUILD)/handoff_selftest

handoff-selftest: $(HANDOFF)/base/lookup_bank/manifest.txt $(HANDOFF)/base/search_reorder/manifest.txt
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	ln -s $(abspath $(HANDOFF)/base/lookup_bank)/lookup_bank* $(HANDOFF_SELFTEST)/
	rm $(HANDOFF_SELFTEST)/lookup_bank_fast.spef $(HANDOFF_SELFTEST)/lookup_bank.v \
	  $(HANDOFF_SELFTEST)/lookup_bank_slow.lib
	ln -s $(abspath $(HANDOFF)/base/search_reorder/search_reorder.v) $(HANDOFF_SELFTEST)/lookup_bank.v
	ln -s $(abspath $(HANDOFF)/base/lookup_bank/lookup_bank_fast.lib) $(HANDOFF_SELFTEST)/lookup_bank_slow.lib
	! $(PYTHON) flow/scripts/handoff_manifest.py --level lookup_bank --revision base --folder $(HANDOFF_SELFTEST) \
	  --views $(call handoff_views,lookup_bank) --records $(HANDOFF_SELFTEST)/absent.rst \
	  --out $(HANDOFF_SELFTEST)/manifest.txt 2>&1 | tee $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank_fast.spef is missing' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank.v has no module lookup_bank' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank_slow.lib is not the library lookup_bank_slow' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'record .*absent.rst is missing' $(HANDOFF_SELFTEST)/manifest.log
	test ! -e $(HANDOFF_SELFTEST)/manifest.txt

.DEFAULT_GOAL := $(handoff_default_goal)
