handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# levels of each revision, as LEVEL:FOLDER where a level comes from a build folder of another name
HANDOFF_REVISIONS ?= base
HANDOFF_base = lookup_bank search_reorder route_lookup
HANDOFF_eco = lookup_bank:lookup_bank_eco search_reorder route_lookup:route_lookup_eco

# files named in each manifest with their hashes, not copied: the records of the layouts handed
# off (the partitions run r26, the top run r31, the ECO's method run r14); a product names its own
HANDOFF_RECORDS_base ?= runs/signoff.csv runs/r26_release_2_2.rst runs/r31_release_2_4.rst
HANDOFF_RECORDS_eco ?= eco flow/eco.mk flow/scripts/eco_dump.tcl flow/scripts/eco_patch.py \
  flow/scripts/eco.tcl $(BUILD)/lookup_bank_eco/reports/equiv_result.txt runs/signoff.csv \
  runs/r14_metal_eco.rst runs/r26_release_2_2.rst runs/r31_release_2_4.rst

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
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1).limits.toml $(1)_spares.txt $(1)_scan_chains.txt

# A chip library that holds the 2:1 block and a product keeps one cell of each name, so a
# product's hand-off names every level LEVEL_PRODUCT in its views, its files and its folders. The
# sign-off runs keep the RTL's names, and only the copies are renamed.
handoff_name = $(1)$(if $(PRODUCT),_$(PRODUCT))
HANDOFF_RENAMES = $(foreach level,$(LEVELS),$(level)=$(call handoff_name,$(level)))
handoff_rename = $(PYTHON) flow/scripts/handoff_rename.py --rename $(HANDOFF_RENAMES)
ifeq ($(PRODUCT),)
handoff_copy = cp $$< $$@.tmp
else
handoff_copy = $(handoff_rename) --in $$< --out $$@.tmp
endif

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
	  flow/scripts/load.tcl flow/scripts/abstract.tcl flow/$(2)/setup.tcl $(call product_settings,$(2)) $(call macro_lefs,$(2)) \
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

# stand-alone constraints, with each reference pin of the sign-off command's helper written out
HANDOFF_SDC_CORNERS = slow fast
HANDOFF_LIBS_slow = $(SS_LIBS)
HANDOFF_LIBS_fast = $(FF_LIBS)

# A port's slack without CRPR may move by a quarter of the 8 ps hold uncertainty of every clock,
# which is the share of that margin that one reference pin for both corners may take.
HANDOFF_SDC_TOLERANCE = 2

# port classes of the residue and slack tables
HANDOFF_PORT_CLASSES = --class key_inputs input 'key*_valid' 'key*_data[*]' \
  --class result_outputs output 'result*_valid' 'result*_data[*]'

# the revision whose partition views time a LEVEL:FOLDER pair
pair_revision = $(firstword $(foreach revision,$(HANDOFF_REVISIONS),$(if $(filter $(1),\
  $(foreach entry,$(HANDOFF_$(revision)),$(call handoff_level,$(entry)):$(call handoff_folder,$(entry)))),$(revision))))

# sessions on a routed level: revision, level, folder, corner
handoff_env = LEVEL=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(3) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(2))" DONT_USE="$(SCAN_DONT_USE)"
handoff_liberty = $(HANDOFF_LIBS_$(4)) $(foreach macro,$($(2)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(call revision_block_libs,$(1),$(2),$(4))
handoff_inputs = $(BUILD)/$(3)/final.odb $(call macro_lefs,$(2)) flow/setup.tcl flow/$(2)/setup.tcl $(call product_settings,$(2)) \
  flow/scripts/load.tcl $(foreach corner,$(HANDOFF_SDC_CORNERS),$(BUILD)/$(3)/views/$(2)_$(corner).spef \
  $(call revision_block_libs,$(1),$(2),$(corner)))

# port slacks of one session: revision, level, folder, corner, SDC, report, session (signed_off
# with the flow's shift-mode case, or plain as a chip-level session reads a hand-off SDC)
handoff_port_slack = $(call handoff_env,$(1),$(2),$(3)) LIBERTY="$(call handoff_liberty,$(1),$(2),$(3),$(4))" \
  SPEF=$(BUILD)/$(3)/views/$(2)_$(4).spef SDC=$(5) PORT_REPORT=$(6) SESSION=$(7) \
  $(PNR_RUN) flow/scripts/port_slack.tcl 2>&1 | tee $(basename $(6)).log

# the spare list of a routed level: level, folder
define spare_rules
$(BUILD)/$(2)/views/$(1)_spares.txt: $(BUILD)/$(2)/final.def flow/scripts/spare_list.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/spare_list.py --def $$< --lef $(CELL_LEFS) \
	  --settings flow/setup.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) --out $$@
endef

# the hand-off SDC of a mode and the port slacks under it and under the signed-off SDC, one
# corner a session: revision, level, folder, mode
define handoff_sdc_rules
$(BUILD)/$(3)/handoff_sdc_$(4).sha256: FORCE $(call handoff_inputs,$(1),$(2),$(3))
	@$(stage_hash) $$@ $(call handoff_inputs,$(1),$(2),$(3)) $(call mode_sdc,$(2),$(4)) \
	  flow/scripts/handoff_sdc.tcl flow/scripts/scan_shift.tcl flow/scripts/sdc_reference.py \
	  flow/scripts/spare_list.py --value "libs=$(SS_LIBS) $(FF_LIBS)" \
	  --value "tolerance=$(HANDOFF_SDC_TOLERANCE)" --value "classes=$(HANDOFF_PORT_CLASSES)" \
	  --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(3)/views/$(2)_$(4).sdc $(BUILD)/$(3)/reports/handoff_sdc_$(4).txt &: $(BUILD)/$(3)/handoff_sdc_$(4).sha256
	@mkdir -p $(BUILD)/$(3)/views $(BUILD)/$(3)/reports $(BUILD)/$(3)/logs
	$(foreach corner,$(HANDOFF_SDC_CORNERS),
	$(call handoff_env,$(1),$(2),$(3)) LIBERTY="$(call handoff_liberty,$(1),$(2),$(3),$(corner))" \
	  SPEF=$(BUILD)/$(3)/views/$(2)_$(corner).spef SDC=$(call mode_sdc,$(2),$(4)) \
	  ARRIVALS=$(BUILD)/$(3)/reports/clock_arrivals_$(4)_$(corner).txt \
	  $(PNR_RUN) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(BUILD)/$(3)/logs/handoff_sdc_$(4)_$(corner).log)
	$(PYTHON) flow/scripts/sdc_reference.py --sdc $(call mode_sdc,$(2),$(4)) \
	  --arrivals $(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner)=$(BUILD)/$(3)/reports/clock_arrivals_$(4)_$(corner).txt) \
	  --tolerance $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_PORT_CLASSES) \
	  --out $(BUILD)/$(3)/views/$(2)_$(4).sdc --report $(BUILD)/$(3)/reports/handoff_sdc_$(4).txt

$(BUILD)/$(3)/sdc_check/$(4).sha256: FORCE $(call handoff_inputs,$(1),$(2),$(3)) $(BUILD)/$(3)/views/$(2)_$(4).sdc
	@$(stage_hash) $$@ $(call handoff_inputs,$(1),$(2),$(3)) $(BUILD)/$(3)/views/$(2)_$(4).sdc \
	  $(call mode_sdc,$(2),$(4)) flow/scripts/port_slack.tcl flow/scripts/scan_shift.tcl tools/tools.mk \
	  --value "libs=$(SS_LIBS) $(FF_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(foreach corner,$(HANDOFF_SDC_CORNERS),$(BUILD)/$(3)/sdc_check/$(4)_signed_off_$(corner).txt \
    $(BUILD)/$(3)/sdc_check/$(4)_handoff_$(corner).txt) &: $(BUILD)/$(3)/sdc_check/$(4).sha256
	rm -f $$(@D)/$(4)_*.txt $$(@D)/$(4)_*.log
	$(foreach corner,$(HANDOFF_SDC_CORNERS),
	$(call handoff_port_slack,$(1),$(2),$(3),$(corner),$(call mode_sdc,$(2),$(4)),$$(@D)/$(4)_signed_off_$(corner).txt,signed_off)
	$(call handoff_port_slack,$(1),$(2),$(3),$(corner),$(BUILD)/$(3)/views/$(2)_$(4).sdc,$$(@D)/$(4)_handoff_$(corner).txt,plain))
	@if grep -E '$(PNR_UNMATCHED)' $$(@D)/$(4)_*.log; then \
	  echo "hand-off SDC check: a constraint of $(2) $(4) matches nothing"; exit 1; fi
endef

# copies of one level's views and their manifest: revision, level, folder, the level's name in the
# hand-off
define handoff_rules
handoff_files_$(1)_$(2) = $(addprefix $(HANDOFF)/$(1)/$(4)/,$(call handoff_views,$(4)))

$(HANDOFF)/$(1)/$(4)/$(4).gds: $(BUILD)/$(3)/final.gds
$(HANDOFF)/$(1)/$(4)/$(4).v: $(BUILD)/$(3)/final.v
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(4)/$(4)_$(corner).lib: $(BUILD)/$(3)/views/$(2)_$(corner).lib
$(HANDOFF)/$(1)/$(4)/$(4)_$(corner).spef: $(BUILD)/$(3)/views/$(2)_$(corner).spef)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(4)/$(4)_$(mode).sdc: $(BUILD)/$(3)/views/$(2)_$(mode).sdc)
$(HANDOFF)/$(1)/$(4)/$(4).limits.toml: signoff/$(2).limits.toml
$(HANDOFF)/$(1)/$(4)/$(4)_spares.txt: $(BUILD)/$(3)/views/$(2)_spares.txt
# an ECO leaves the chains as they are, so every revision takes the level's own chain list
$(HANDOFF)/$(1)/$(4)/$(4)_scan_chains.txt: $(BUILD)/$(2)/reports/scan_chains.txt

$$(filter-out %.lef,$$(handoff_files_$(1)_$(2))):
	@mkdir -p $$(@D)
	$(handoff_copy)
	mv $$@.tmp $$@

# the abstract as the top reads it, obstructions cut back to the outline
$(HANDOFF)/$(1)/$(4)/$(4).lef: $(BUILD)/$(3)/views/$(2).lef flow/scripts/block_lef.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/block_lef.py --lef $$< --out $$@.tmp
	$(if $(PRODUCT),$(handoff_rename) --in $$@.tmp --out $$@.tmp)
	mv $$@.tmp $$@

# the largest port slack differences of each mode, hand-off SDC against signed-off SDC, and
# every port's slack with CRPR under the hand-off SDC
handoff_checks_$(1)_$(2) = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(4)/sdc_check_$(mode).txt \
  $(HANDOFF)/$(1)/$(4)/port_slack_$(mode).txt)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(4)/sdc_check_$(mode).txt: flow/scripts/sdc_compare.py flow/scripts/spare_list.py \
    $(BUILD)/$(3)/views/$(2)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(BUILD)/$(3)/sdc_check/$(mode)_handoff_$(corner).txt)
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/sdc_compare.py --level $(2) --mode $(mode) --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --sdc $(BUILD)/$(3)/views/$(2)_$(mode).sdc $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner) $(BUILD)/$(3)/sdc_check/$(mode)_signed_off_$(corner).txt \
	  $(BUILD)/$(3)/sdc_check/$(mode)_handoff_$(corner).txt) --out $$@

$(HANDOFF)/$(1)/$(4)/port_slack_$(mode).txt: flow/scripts/handoff_slack.py flow/scripts/sdc_compare.py \
    flow/scripts/sdc_reference.py $(foreach corner,$(HANDOFF_SDC_CORNERS),$(BUILD)/$(3)/sdc_check/$(mode)_handoff_$(corner).txt)
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/handoff_slack.py --level $(2) --mode $(mode) $(HANDOFF_PORT_CLASSES) \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner) $(BUILD)/$(3)/sdc_check/$(mode)_signed_off_$(corner).txt \
	  $(BUILD)/$(3)/sdc_check/$(mode)_handoff_$(corner).txt) --out $$@)

$(HANDOFF)/$(1)/$(4)/manifest.txt: FORCE $$(handoff_files_$(1)_$(2)) $$(handoff_checks_$(1)_$(2)) \
    flow/scripts/handoff_manifest.py flow/scripts/spare_list.py flow/scripts/chain_check.py
	$(PYTHON) flow/scripts/handoff_manifest.py --level $(4) --revision $(1) --folder $$(@D) \
	  --views $(call handoff_views,$(4)) --records $(HANDOFF_RECORDS_$(1)) --out $$@
endef

# a product's views read back: no cell, module, library or design keeps a level's old name, and
# each view names its level, and the top's views their partitions, as the hand-off does
define handoff_names_rules
$$(handoff_files_$(1)_$(2)): flow/scripts/handoff_rename.py flow/scripts/view_cells.py

$(HANDOFF)/$(1)/$(3)/rename_check.txt: $$(handoff_files_$(1)_$(2)) flow/scripts/handoff_names.py \
    flow/scripts/view_cells.py
	$(PYTHON) flow/scripts/handoff_names.py --rename $(HANDOFF_RENAMES) --level $(2) --blocks $($(2)_BLOCKS) \
	  --folder $$(@D) --views $(call handoff_views,$(3)) --out $$@

$(HANDOFF)/$(1)/$(3)/manifest.txt: $(HANDOFF)/$(1)/$(3)/rename_check.txt
endef

top_views = $(call top_views_rules,$(call handoff_field,1,$(1)),$(call handoff_field,2,$(1)),$(call handoff_field,3,$(1)))
pair_sdc_rules = $(call handoff_sdc_rules,$(call pair_revision,$(1)),$(call handoff_level,$(1)),$(call handoff_folder,$(1)),$(2))
entry_handoff_rules = $(call handoff_rules,$(1),$(call handoff_level,$(2)),$(call handoff_folder,$(2)),$(call handoff_name,$(call handoff_level,$(2))))
entry_names_rules = $(call handoff_names_rules,$(1),$(call handoff_level,$(2)),$(call handoff_name,$(call handoff_level,$(2))))

$(foreach pair,$(handoff_pairs),\
  $(eval $(call parasitics_rules,$(call handoff_level,$(pair)),$(call handoff_folder,$(pair)))))
$(foreach top,$(handoff_tops),$(eval $(call top_views,$(top))))
$(foreach pair,$(handoff_pairs),\
  $(eval $(call spare_rules,$(call handoff_level,$(pair)),$(call handoff_folder,$(pair)))))
$(foreach pair,$(handoff_pairs),$(foreach mode,$(HANDOFF_MODES),$(eval $(call pair_sdc_rules,$(pair),$(mode)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(eval $(call entry_handoff_rules,$(revision),$(entry)))))
ifneq ($(PRODUCT),)
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(eval $(call entry_names_rules,$(revision),$(entry)))))
endif

HANDOFF_MANIFESTS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach entry,$(HANDOFF_$(revision)),\
  $(HANDOFF)/$(revision)/$(call handoff_name,$(call handoff_level,$(entry)))/manifest.txt))

.PHONY: handoff handoff-selftest handoff-sdc-selftest handoff-names-selftest handoff-products \
  handoff-products-selftest
handoff: $(HANDOFF_MANIFESTS)

# the manifest must refuse a folder that lacks a view, holds another level's or corner's view,
# a spare list with its second line removed, which is the total line where there are no spares,
# or a chain list with a line that does not parse
HANDOFF_SELFTEST = $(BUILD)/handoff_selftest

handoff-selftest: $(HANDOFF)/base/lookup_bank/manifest.txt $(HANDOFF)/base/search_reorder/manifest.txt
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	ln -s $(abspath $(HANDOFF)/base/lookup_bank)/lookup_bank* $(HANDOFF_SELFTEST)/
	rm $(HANDOFF_SELFTEST)/lookup_bank_fast.spef $(HANDOFF_SELFTEST)/lookup_bank.v \
	  $(HANDOFF_SELFTEST)/lookup_bank_slow.lib
	ln -s $(abspath $(HANDOFF)/base/search_reorder/search_reorder.v) $(HANDOFF_SELFTEST)/lookup_bank.v
	ln -s $(abspath $(HANDOFF)/base/lookup_bank/lookup_bank_fast.lib) $(HANDOFF_SELFTEST)/lookup_bank_slow.lib
	rm $(HANDOFF_SELFTEST)/lookup_bank_spares.txt $(HANDOFF_SELFTEST)/lookup_bank_scan_chains.txt
	sed 2d $(HANDOFF)/base/lookup_bank/lookup_bank_spares.txt > $(HANDOFF_SELFTEST)/lookup_bank_spares.txt
	awk 'NR == 1 { $$4 = "many" } { print }' $(HANDOFF)/base/lookup_bank/lookup_bank_scan_chains.txt \
	  > $(HANDOFF_SELFTEST)/lookup_bank_scan_chains.txt
	! $(PYTHON) flow/scripts/handoff_manifest.py --level lookup_bank --revision base --folder $(HANDOFF_SELFTEST) \
	  --views $(call handoff_views,lookup_bank) --records $(HANDOFF_SELFTEST)/absent.rst \
	  --out $(HANDOFF_SELFTEST)/manifest.txt 2>&1 | tee $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank_fast.spef is missing' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank.v has no module lookup_bank' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank_slow.lib is not the library lookup_bank_slow' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'record .*absent.rst is missing' $(HANDOFF_SELFTEST)/manifest.log
	grep -E -q 'lookup_bank_spares.txt (counts|has no total line)' $(HANDOFF_SELFTEST)/manifest.log
	grep -q 'lookup_bank_scan_chains.txt does not parse' $(HANDOFF_SELFTEST)/manifest.log
	test ! -e $(HANDOFF_SELFTEST)/manifest.txt

# The SDC check must refuse a hand-off SDC of the bank whose reference pin is the register
# with the latest clock arrival, a hand-off session that has the helper, and the search
# partition's hand-off shift SDC, whose reference is gated, with scan_en held at its port again.
# The slack check must refuse the bank's hand-off SDC with a hold uncertainty that no port
# register meets. The reference pick must refuse a clock whose registers near the helper's pin
# are all gated while the SDC holds scan_en at its port. The SDC check must also refuse the
# bank's hand-off SDC with its reference moved to the nearest spare flop, whose port slacks
# lie within the tolerance.
HANDOFF_SDC_SELFTEST = $(BUILD)/handoff_sdc_selftest
sdc_selftest_sdc = $(HANDOFF_SDC_SELFTEST)/lookup_bank_func.sdc
sdc_selftest_signed_off = $(BUILD)/lookup_bank/sdc_check/$(2)_signed_off_$(1).txt

handoff-sdc-selftest: $(BUILD)/lookup_bank/sdc_check/func_handoff_slow.txt \
    $(BUILD)/search_reorder/sdc_check/shift_handoff_slow.txt
	rm -rf $(HANDOFF_SDC_SELFTEST)
	mkdir -p $(HANDOFF_SDC_SELFTEST)
	latest=$$(awk '$$1 == "latest" && $$2 == "clk_core" { print $$3 }' \
	  $(BUILD)/lookup_bank/reports/handoff_sdc_func.txt); \
	test -n "$$latest"; \
	awk -v pin="$$latest" '/-reference_pin/ { sub(/[{][^}]*[}]/, "{" pin "}") } { print }' \
	  $(BUILD)/lookup_bank/views/lookup_bank_func.sdc > $(sdc_selftest_sdc); \
	grep -F "{$$latest}" $(sdc_selftest_sdc)
	$(call handoff_port_slack,base,lookup_bank,lookup_bank,slow,$(sdc_selftest_sdc),$(HANDOFF_SDC_SELFTEST)/far_slow.txt,plain)
	$(call handoff_port_slack,base,lookup_bank,lookup_bank,fast,$(sdc_selftest_sdc),$(HANDOFF_SDC_SELFTEST)/far_fast.txt,plain)
	! $(PYTHON) flow/scripts/sdc_compare.py --level lookup_bank --mode func --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --sdc $(sdc_selftest_sdc) --corner slow $(call sdc_selftest_signed_off,slow,func) $(HANDOFF_SDC_SELFTEST)/far_slow.txt \
	  --corner fast $(call sdc_selftest_signed_off,fast,func) $(HANDOFF_SDC_SELFTEST)/far_fast.txt \
	  --out $(HANDOFF_SDC_SELFTEST)/far.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/far.log
	grep -q 'ps apart (tolerance' $(HANDOFF_SDC_SELFTEST)/far.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/far.txt
	! $(PYTHON) flow/scripts/sdc_compare.py --level lookup_bank --mode func --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --sdc $(BUILD)/lookup_bank/views/lookup_bank_func.sdc \
	  --corner slow $(call sdc_selftest_signed_off,slow,func) $(call sdc_selftest_signed_off,slow,func) \
	  --out $(HANDOFF_SDC_SELFTEST)/helper.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/helper.log
	grep -q "the hand-off session has the helper's procs" $(HANDOFF_SDC_SELFTEST)/helper.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/helper.txt
	sed '$$a set_clock_uncertainty -hold 100 [get_clocks clk_core]' $(BUILD)/lookup_bank/views/lookup_bank_func.sdc \
	  > $(HANDOFF_SDC_SELFTEST)/hold_func.sdc
	$(call handoff_port_slack,base,lookup_bank,lookup_bank,fast,$(HANDOFF_SDC_SELFTEST)/hold_func.sdc,$(HANDOFF_SDC_SELFTEST)/hold_fast.txt,plain)
	! $(PYTHON) flow/scripts/handoff_slack.py --level lookup_bank --mode func $(HANDOFF_PORT_CLASSES) \
	  --corner fast $(call sdc_selftest_signed_off,fast,func) $(HANDOFF_SDC_SELFTEST)/hold_fast.txt \
	  --out $(HANDOFF_SDC_SELFTEST)/hold.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/hold.log
	grep -E -q '^handoff_slack lookup_bank func: fast: port \S+ hold slack is -[0-9.]+ ps with CRPR' \
	  $(HANDOFF_SDC_SELFTEST)/hold.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/hold.txt
	! $(PYTHON) flow/scripts/sdc_reference.py --sdc $(call mode_sdc,lookup_bank,shift) \
	  --arrivals $(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner)=tests/cases/handoff_sdc/gated_near_mean.txt) \
	  --tolerance $(HANDOFF_SDC_TOLERANCE) --out $(HANDOFF_SDC_SELFTEST)/gated.sdc \
	  --report $(HANDOFF_SDC_SELFTEST)/gated.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/gated.log
	grep -q "no register of clk_core outside the clock gates lies within" $(HANDOFF_SDC_SELFTEST)/gated.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/gated.sdc
	grep -q '^reference clk_core .*, gated$$' $(BUILD)/search_reorder/reports/handoff_sdc_shift.txt
	sed -f tests/cases/handoff_sdc/scan_en_at_port.sed $(BUILD)/search_reorder/views/search_reorder_shift.sdc \
	  > $(HANDOFF_SDC_SELFTEST)/port_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(HANDOFF_SDC_SELFTEST)/port_shift.sdc
	! grep -q '^set_case_analysis 1 \[get_pins' $(HANDOFF_SDC_SELFTEST)/port_shift.sdc
	$(call handoff_port_slack,base,search_reorder,search_reorder,slow,$(HANDOFF_SDC_SELFTEST)/port_shift.sdc,$(HANDOFF_SDC_SELFTEST)/port_slow.txt,plain)
	$(call handoff_port_slack,base,search_reorder,search_reorder,fast,$(HANDOFF_SDC_SELFTEST)/port_shift.sdc,$(HANDOFF_SDC_SELFTEST)/port_fast.txt,plain)
	! $(PYTHON) flow/scripts/sdc_compare.py --level search_reorder --mode shift --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --sdc $(HANDOFF_SDC_SELFTEST)/port_shift.sdc --corner slow $(BUILD)/search_reorder/sdc_check/shift_signed_off_slow.txt $(HANDOFF_SDC_SELFTEST)/port_slow.txt \
	  --corner fast $(BUILD)/search_reorder/sdc_check/shift_signed_off_fast.txt $(HANDOFF_SDC_SELFTEST)/port_fast.txt \
	  --out $(HANDOFF_SDC_SELFTEST)/port.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/port.log
	grep -E -q 'slow: [1-9][0-9]* clock gates have their test enable held at 1 under the hand-off SDC' \
	  $(HANDOFF_SDC_SELFTEST)/port.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/port.txt

	spare=$$(awk '$$1 == "spares" && $$2 == "clk_core" { print $$10 }' \
	  $(BUILD)/lookup_bank/reports/handoff_sdc_func.txt); \
	test -n "$$spare"; \
	awk -v pin="$$spare" '/-reference_pin/ { sub(/[{][^}]*[}]/, "{" pin "}") } { print }' \
	  $(BUILD)/lookup_bank/views/lookup_bank_func.sdc > $(HANDOFF_SDC_SELFTEST)/spare_func.sdc; \
	grep -F "{$$spare}" $(HANDOFF_SDC_SELFTEST)/spare_func.sdc
	$(call handoff_port_slack,base,lookup_bank,lookup_bank,slow,$(HANDOFF_SDC_SELFTEST)/spare_func.sdc,$(HANDOFF_SDC_SELFTEST)/spare_slow.txt,plain)
	$(call handoff_port_slack,base,lookup_bank,lookup_bank,fast,$(HANDOFF_SDC_SELFTEST)/spare_func.sdc,$(HANDOFF_SDC_SELFTEST)/spare_fast.txt,plain)
	! $(PYTHON) flow/scripts/sdc_compare.py --level lookup_bank --mode func --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --sdc $(HANDOFF_SDC_SELFTEST)/spare_func.sdc \
	  --corner slow $(call sdc_selftest_signed_off,slow,func) $(HANDOFF_SDC_SELFTEST)/spare_slow.txt \
	  --corner fast $(call sdc_selftest_signed_off,fast,func) $(HANDOFF_SDC_SELFTEST)/spare_fast.txt \
	  --out $(HANDOFF_SDC_SELFTEST)/spare.txt 2>&1 | tee $(HANDOFF_SDC_SELFTEST)/spare.log
	grep -q 'the reference pin spare_c[0-9]*_sdfhx1_[0-9]*/CLK is a spare flop' $(HANDOFF_SDC_SELFTEST)/spare.log
	! grep -q 'ps apart' $(HANDOFF_SDC_SELFTEST)/spare.log
	test ! -e $(HANDOFF_SDC_SELFTEST)/spare.txt

# The rename check of a product must refuse the top's GDS, netlist and SPEF renamed with the bank
# left out, a function SDC that sets the top's old design, the bank's LEF copied without a rename
# and a Liberty file whose cell keeps the bank's old name (tests/cases/handoff_names).
HANDOFF_NAMES_SELFTEST = $(BUILD)/handoff_names_selftest
names_top = $(call handoff_name,route_lookup)
names_bank = $(call handoff_name,lookup_bank)
names_selftest_top = $(HANDOFF_NAMES_SELFTEST)/$(names_top)
names_selftest_bank = $(HANDOFF_NAMES_SELFTEST)/$(names_bank)
names_without_bank = $(filter-out lookup_bank=%,$(HANDOFF_RENAMES))

handoff-names-selftest: $(if $(PRODUCT),$(HANDOFF)/base/$(names_top)/rename_check.txt \
    $(HANDOFF)/base/$(names_bank)/rename_check.txt)
	@test -n "$(PRODUCT)" || { echo "handoff-names-selftest: set PRODUCT"; exit 1; }
	rm -rf $(HANDOFF_NAMES_SELFTEST)
	mkdir -p $(names_selftest_top) $(names_selftest_bank)
	ln -s $(abspath $(HANDOFF)/base/$(names_top))/$(names_top)* $(names_selftest_top)/
	ln -s $(abspath $(HANDOFF)/base/$(names_bank))/$(names_bank)* $(names_selftest_bank)/

	rm $(names_selftest_top)/$(names_top).gds $(names_selftest_top)/$(names_top).v \
	  $(names_selftest_top)/$(names_top)_slow.spef $(names_selftest_top)/$(names_top)_func.sdc
	$(PYTHON) flow/scripts/handoff_rename.py --rename $(names_without_bank) \
	  --in $(BUILD)/route_lookup/final.gds --out $(names_selftest_top)/$(names_top).gds
	$(PYTHON) flow/scripts/handoff_rename.py --rename $(names_without_bank) \
	  --in $(BUILD)/route_lookup/final.v --out $(names_selftest_top)/$(names_top).v
	$(PYTHON) flow/scripts/handoff_rename.py --rename $(names_without_bank) \
	  --in $(BUILD)/route_lookup/views/route_lookup_slow.spef --out $(names_selftest_top)/$(names_top)_slow.spef
	sed -f tests/cases/handoff_names/current_design.sed $(HANDOFF)/base/$(names_top)/$(names_top)_func.sdc \
	  > $(names_selftest_top)/$(names_top)_func.sdc
	! $(PYTHON) flow/scripts/handoff_names.py --rename $(HANDOFF_RENAMES) --level route_lookup \
	  --blocks $(route_lookup_BLOCKS) --folder $(names_selftest_top) --views $(call handoff_views,$(names_top)) \
	  --out $(names_selftest_top)/rename_check.txt 2>&1 | tee $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top).gds still names lookup_bank, lookup_bank_VIA_' $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top).gds has no cell $(names_bank) below its top' $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top).v still names lookup_bank$$' $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top).v instantiates no $(names_bank)$$' $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top)_slow.spef has no instance of $(names_bank)$$' $(HANDOFF_NAMES_SELFTEST)/top.log
	grep -q '$(names_top)_func.sdc still names route_lookup$$' $(HANDOFF_NAMES_SELFTEST)/top.log
	test ! -e $(names_selftest_top)/rename_check.txt

	rm $(names_selftest_bank)/$(names_bank).lef $(names_selftest_bank)/$(names_bank)_slow.lib
	cp $(BUILD)/lookup_bank/views/lookup_bank.lef $(names_selftest_bank)/$(names_bank).lef
	sed -f tests/cases/handoff_names/old_cell.sed $(HANDOFF)/base/$(names_bank)/$(names_bank)_slow.lib \
	  > $(names_selftest_bank)/$(names_bank)_slow.lib
	! $(PYTHON) flow/scripts/handoff_names.py --rename $(HANDOFF_RENAMES) --level lookup_bank \
	  --folder $(names_selftest_bank) --views $(call handoff_views,$(names_bank)) \
	  --out $(names_selftest_bank)/rename_check.txt 2>&1 | tee $(HANDOFF_NAMES_SELFTEST)/bank.log
	grep -q '$(names_bank).lef defines the MACROs lookup_bank, not $(names_bank)$$' $(HANDOFF_NAMES_SELFTEST)/bank.log
	grep -q '$(names_bank)_slow.lib defines the cells lookup_bank, not $(names_bank)$$' $(HANDOFF_NAMES_SELFTEST)/bank.log
	test ! -e $(names_selftest_bank)/rename_check.txt

# Every cell, macro, Liberty cell and module that the products' manifests list must have one
# content wherever a name recurs, as a chip library that holds them all keeps one cell of each
# name. Each product is NAME=FOLDER, the 2:1 block's first.
HANDOFF_PRODUCTS ?= 2:1=build/handoff square=build/square/handoff
HANDOFF_PRODUCTS_REPORT ?= build/checks/handoff_products.txt

handoff-products:
	@mkdir -p $(dir $(HANDOFF_PRODUCTS_REPORT))
	$(PYTHON) flow/scripts/handoff_products.py $(addprefix --product ,$(HANDOFF_PRODUCTS)) \
	  --out $(HANDOFF_PRODUCTS_REPORT)

# The check must pass a stand-in square that keeps the 2:1 names with the bank's LEF and the
# search partition's netlist as they are, and refuse one whose bank LEF has a wider outline
# (tests/cases/handoff_products).
HANDOFF_PRODUCTS_SELFTEST = $(BUILD)/handoff_products_selftest
products_base = $(patsubst 2:1=%,%,$(firstword $(HANDOFF_PRODUCTS)))

handoff-products-selftest:
	rm -rf $(HANDOFF_PRODUCTS_SELFTEST)
	mkdir -p $(HANDOFF_PRODUCTS_SELFTEST)/same/base/lookup_bank $(HANDOFF_PRODUCTS_SELFTEST)/same/base/search_reorder \
	  $(HANDOFF_PRODUCTS_SELFTEST)/wider/base/lookup_bank $(HANDOFF_PRODUCTS_SELFTEST)/wider/base/search_reorder
	cp $(products_base)/base/lookup_bank/lookup_bank.lef $(HANDOFF_PRODUCTS_SELFTEST)/same/base/lookup_bank/
	sed -f tests/cases/handoff_products/wider_outline.sed $(products_base)/base/lookup_bank/lookup_bank.lef \
	  > $(HANDOFF_PRODUCTS_SELFTEST)/wider/base/lookup_bank/lookup_bank.lef
	! cmp -s $(products_base)/base/lookup_bank/lookup_bank.lef $(HANDOFF_PRODUCTS_SELFTEST)/wider/base/lookup_bank/lookup_bank.lef
	for case in same wider; do \
	  cp $(products_base)/base/search_reorder/search_reorder.v $(HANDOFF_PRODUCTS_SELFTEST)/$$case/base/search_reorder/; \
	  $(PYTHON) flow/scripts/handoff_manifest.py --level lookup_bank --revision base \
	    --folder $(HANDOFF_PRODUCTS_SELFTEST)/$$case/base/lookup_bank --views lookup_bank.lef \
	    --out $(HANDOFF_PRODUCTS_SELFTEST)/$$case/base/lookup_bank/manifest.txt; \
	  $(PYTHON) flow/scripts/handoff_manifest.py --level search_reorder --revision base \
	    --folder $(HANDOFF_PRODUCTS_SELFTEST)/$$case/base/search_reorder --views search_reorder.v \
	    --out $(HANDOFF_PRODUCTS_SELFTEST)/$$case/base/search_reorder/manifest.txt; \
	done

	$(PYTHON) flow/scripts/handoff_products.py --product 2:1=$(products_base) \
	  --product square=$(HANDOFF_PRODUCTS_SELFTEST)/same --out $(HANDOFF_PRODUCTS_SELFTEST)/same.txt
	grep -q -E 'LEF MACRO[[:space:]]+1 shared' $(HANDOFF_PRODUCTS_SELFTEST)/same.txt
	grep -q -E 'Verilog module[[:space:]]+1 shared' $(HANDOFF_PRODUCTS_SELFTEST)/same.txt

	! $(PYTHON) flow/scripts/handoff_products.py --product 2:1=$(products_base) \
	  --product square=$(HANDOFF_PRODUCTS_SELFTEST)/wider --out $(HANDOFF_PRODUCTS_SELFTEST)/wider.txt \
	  2>&1 | tee $(HANDOFF_PRODUCTS_SELFTEST)/wider.log
	grep -q '^handoff_products: 2:1 and square define LEF MACRO lookup_bank with different contents' \
	  $(HANDOFF_PRODUCTS_SELFTEST)/wider.log
	test $$(grep -c '^handoff_products: 2:1 and square define' $(HANDOFF_PRODUCTS_SELFTEST)/wider.log) = 1
	test ! -e $(HANDOFF_PRODUCTS_SELFTEST)/wider.txt

.DEFAULT_GOAL := $(handoff_default_goal)
