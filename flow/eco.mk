eco_default_goal := $(.DEFAULT_GOAL)

ECO_BASE = lookup_bank
ECO = lookup_bank_eco
ECO_TOP = route_lookup_eco
ECO_DIR = $(BUILD)/$(ECO)
ECO_TOP_DIR = $(BUILD)/$(ECO_TOP)
ECO_RTL = $(ECO_DIR)/src/rtl
ECO_PNR_ENV = $(subst BUILD_DIR=$(BUILD)/$(ECO_BASE),BUILD_DIR=$(ECO_DIR),$($(ECO_BASE)_PNR_ENV))
ECO_FAST_ENV = $($(ECO_BASE)_FAST_ENV)

# patched copy of the RTL, the bench and the model; rtl/, tb/ and model/ stay the base revision,
# and the directed case is made again by the patched model
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.sv) model/route_lookup_model.py model/test_route_lookup_model.py

$(ECO_DIR)/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@$(stage_hash) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_DIR)/src/patched: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src/tests
	cp -r rtl tb model $(ECO_DIR)/src/
	cp -r tests/cases $(ECO_DIR)/src/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_DIR)/src/model/route_lookup_model.py generate --out $(ECO_DIR)/src/tests/cases
	touch $@

# synthesis of the patched RTL, with the base's script and settings
$(ECO_DIR)/synth.sha256: FORCE $(ECO_DIR)/src/patched
	@$(stage_hash) $@ $(wildcard $(ECO_RTL)/*.sv) $($(ECO_BASE)_SDC) $(SYNTH_SCRIPT) \
	  --value "libs=$(SS_LIBS) $(foreach macro,$($(ECO_BASE)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  --value "dont_use=$(DONT_USE)" --value "tool=$(shell $(SYNTH_VERSION))"

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sha256
	@mkdir -p $(ECO_DIR)/synth/reports $(ECO_DIR)/logs
	rm -rf $(ECO_DIR)/synth/stages
	THREADS=$(THREADS) SYNTH_TOP=$(ECO_BASE) SYNTH_RTL_DIR=$(ECO_RTL) \
	SYNTH_SOURCES="$(ECO_RTL)/rl_pkg.sv $(ECO_RTL)/$(ECO_BASE).sv" SYNTH_BLACKBOXES="" \
	SYNTH_SDC=$($(ECO_BASE)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBERTY="$(SS_LIBS) $(foreach macro,$($(ECO_BASE)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_STAGES=$(ECO_DIR)/synth/stages SYNTH_REPORTS=$(ECO_DIR)/synth/reports \
	SYNTH_NETLIST=$@.tmp \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO_DIR)/logs/synth.log
	mv $@.tmp $@

# the ECO on the routed bank, in metal only: netlist edits found by query, each new function on
# a spare cell of the base, changed nets routed again, extraction and the final netlist
ECO_LIBERTY = $(SS_LIBS) $(call macro_libs,$(ECO_BASE),slow)
ECO_MAX_CELLS = 200
# A function lands within a few um of the nearest strip cluster, and the next cluster along the
# strip is about 14 um further on, so 20 um reaches a second spare of each kind.
ECO_SPARE_DISTANCE = 20
ECO_PATCH_ARGS = --netlist $(ECO_DIR)/synth.v --liberty $(ECO_LIBERTY) --held scan_en=0 \
  --skip '$(SCAN_OUTPUTS)*' --max-distance $(ECO_SPARE_DISTANCE) --max-cells $(ECO_MAX_CELLS)

$(ECO_DIR)/eco.sha256: FORCE $(BUILD)/$(ECO_BASE)/final.odb $(ECO_DIR)/synth.v
	@$(stage_hash) $@ $(BUILD)/$(ECO_BASE)/final.odb $(ECO_DIR)/synth.v $($(ECO_BASE)_SDC) \
	  $(call macro_libs,$(ECO_BASE),slow) $(call macro_libs,$(ECO_BASE),fast) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/eco_dump.tcl flow/scripts/eco_patch.py flow/scripts/eco.tcl \
	  flow/scripts/macro_clock.tcl flow/$(ECO_BASE)/setup.tcl $(call product_settings,$(ECO_BASE)) --value "libs=$(SS_LIBS) $(FF_LIBS)" \
	  --value "max=$(ECO_MAX_CELLS)" --value "distance=$(ECO_SPARE_DISTANCE)" \
	  --value "tool=$(shell $(PNR_VERSION))"

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/eco.sha256
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(ECO_PNR_ENV) ECO_START=$(BUILD)/$(ECO_BASE)/final.odb ECO_DUMP=$(ECO_DIR)/start_cells.txt \
	  $(PNR_RUN) flow/scripts/eco_dump.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_dump.log
	$(PYTHON) flow/scripts/eco_patch.py --dump $(ECO_DIR)/start_cells.txt $(ECO_PATCH_ARGS) \
	  --work $(ECO_DIR)/proof --edits $(ECO_DIR)/edits.txt --report $(ECO_DIR)/reports/eco_patch.txt \
	  --spare-map $(ECO_DIR)/reports/spare_map.txt --spare-pins $(ECO_DIR)/spare_pins.txt \
	  2>&1 | tee $(ECO_DIR)/logs/eco_patch.log
	$(ECO_PNR_ENV) $(ECO_FAST_ENV) ECO_START=$(BUILD)/$(ECO_BASE)/final.odb ECO_EDITS=$(ECO_DIR)/edits.txt \
	  ECO_SPARE_PINS=$(ECO_DIR)/spare_pins.txt $(PNR_RUN) flow/scripts/eco.tcl 2>&1 | \
	  tee $(ECO_DIR)/logs/eco.log

# The base bank's spares against this ECO's functions, on the routed database and, for the
# record, on the placement: the dry run fails where a level lacks a free spare of the kind it
# needs within ECO_SPARE_DISTANCE.
SPARE_MAP_DIR = $(BUILD)/$(ECO_BASE)/spare_map
SPARE_MAP_REPORTS = $(BUILD)/$(ECO_BASE)/reports

define spare_map
	@mkdir -p $(SPARE_MAP_DIR) $(SPARE_MAP_REPORTS)
	$($(ECO_BASE)_PNR_ENV) ECO_START=$(BUILD)/$(ECO_BASE)/$(1).odb ECO_DUMP=$(SPARE_MAP_DIR)/$(1)_cells.txt \
	  $(PNR_RUN) flow/scripts/eco_dump.tcl > $(SPARE_MAP_DIR)/$(1)_dump.log 2>&1
	$(PYTHON) flow/scripts/eco_patch.py --dry-run --dump $(SPARE_MAP_DIR)/$(1)_cells.txt $(ECO_PATCH_ARGS) \
	  --work $(SPARE_MAP_DIR)/proof_$(1) --spare-map $(SPARE_MAP_REPORTS)/$(2) \
	  --spare-pins $(SPARE_MAP_DIR)/$(1)_pins.txt 2>&1 | tee $(SPARE_MAP_DIR)/$(1).log
endef

SPARE_MAP_INPUTS = $(ECO_DIR)/synth.v flow/scripts/eco_dump.tcl flow/scripts/eco_patch.py \
  $(call macro_libs,$(ECO_BASE),slow)

$(BUILD)/$(ECO_BASE)/spare_map.sha256: FORCE $(BUILD)/$(ECO_BASE)/final.odb $(ECO_DIR)/synth.v
	@$(stage_hash) $@ $(BUILD)/$(ECO_BASE)/final.odb $(SPARE_MAP_INPUTS) --value "libs=$(SS_LIBS)" \
	  --value "distance=$(ECO_SPARE_DISTANCE)"

$(BUILD)/$(ECO_BASE)/spare_map.ok: $(BUILD)/$(ECO_BASE)/spare_map.sha256
	$(call spare_map,final,spare_map.txt)
	touch $@

# the routed base bank is built only with spares for this ECO
$(ECO_BASE).final: $(ECO_BASE).spare-map

.PHONY: $(ECO_BASE).spare-map $(ECO_BASE).spare-map-place $(ECO_BASE).spare-map-selftest
$(ECO_BASE).spare-map: $(BUILD)/$(ECO_BASE)/spare_map.ok

$(ECO_BASE).spare-map-place: $(BUILD)/$(ECO_BASE)/spares.odb $(ECO_DIR)/synth.v
	$(call spare_map,spares,spare_map_place.txt)

# The clusters that the dry run used for the level with the most of them are taken out of the
# dump, and the dry run must then fail for want of spares.
$(ECO_BASE).spare-map-selftest: $(ECO_BASE).spare-map
	read count level clusters <<< "$$(awk '!seen[$$1 FS $$4]++ {count[$$1]++; list[$$1] = list[$$1] "|" $$4} \
	  END {for (level in count) print count[level], level, substr(list[level], 2)}' \
	  $(SPARE_MAP_DIR)/final_pins.txt | sort -k1,1nr -k2,2 | head -1)"; \
	echo "spare-map selftest: $$level without $$clusters" | tee $(SPARE_MAP_REPORTS)/spare_map_selftest.txt; \
	grep -v -E "^(inst|pin) \{?($$clusters)_" $(SPARE_MAP_DIR)/final_cells.txt > $(SPARE_MAP_DIR)/selftest_cells.txt; \
	if $(PYTHON) flow/scripts/eco_patch.py --dry-run --dump $(SPARE_MAP_DIR)/selftest_cells.txt $(ECO_PATCH_ARGS) \
	    --work $(SPARE_MAP_DIR)/proof_selftest --spare-map $(SPARE_MAP_DIR)/selftest_map.txt \
	    > $(SPARE_MAP_DIR)/selftest.log 2>&1; then \
	  echo "spare-map selftest: FAIL, the dry run passed without $$clusters" | \
	    tee -a $(SPARE_MAP_REPORTS)/spare_map_selftest.txt; \
	  exit 1; \
	fi; \
	grep '^eco_patch: .*\(has no free\|without a free spare\)' $(SPARE_MAP_DIR)/selftest.log | \
	  tee -a $(SPARE_MAP_REPORTS)/spare_map_selftest.txt; \
	echo "spare-map selftest: PASS, the dry run failed without $$clusters" | \
	  tee -a $(SPARE_MAP_REPORTS)/spare_map_selftest.txt

# GDS, and the abstract and timing views in one session a corner, by the base flow's scripts
$(ECO_DIR)/gds.sha256: FORCE $(ECO_DIR)/final.def
	@$(stage_hash) $@ $(ECO_DIR)/final.def flow/scripts/gds.py $(KLAYOUT_TECH) $(CELL_GDS) \
	  $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ECO_BASE)) --value "empty=$(GDS_ALLOW_EMPTY)"

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sha256
	$(PYTHON) flow/scripts/gds.py --def $(ECO_DIR)/final.def --top $(ECO_BASE) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ECO_BASE)) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --via-layers $(VIA_LAYERS) --out $@.tmp.gds 2>&1 | \
	  tee $(ECO_DIR)/logs/gds.log
	mv $@.tmp.gds $@

$(ECO_DIR)/abstract.sha256: FORCE $(ECO_DIR)/final.odb
	@$(stage_hash) $@ $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $($(ECO_BASE)_SDC) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/abstract.tcl flow/$(ECO_BASE)/setup.tcl $(call product_settings,$(ECO_BASE)) \
	  --value "tool=$(shell $(PNR_VERSION))"

$(ECO_DIR)/views/$(ECO_BASE).lef $(foreach corner,slow fast typical,$(ECO_DIR)/views/$(ECO_BASE)_$(corner).lib) &: \
    $(ECO_DIR)/abstract.sha256
	@mkdir -p $(ECO_DIR)/views $(ECO_DIR)/logs
	$(ECO_PNR_ENV) CORNER=slow \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(ECO_DIR)/logs/abstract_slow.log
	$(ECO_PNR_ENV) LIBERTY="$(FF_LIBS) $(call macro_libs,$(ECO_BASE),fast)" CORNER=fast \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(ECO_DIR)/logs/abstract_fast.log
	$(ECO_PNR_ENV) LIBERTY="$(TT_LIBS) $(call macro_libs,$(ECO_BASE),typical)" CORNER=typical \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(ECO_DIR)/logs/abstract_typical.log

# the bank's abstract is frozen, so the ECO's must equal the base's
$(ECO_DIR)/lef.ok: $(ECO_DIR)/views/$(ECO_BASE).lef $(BUILD)/$(ECO_BASE)/views/$(ECO_BASE).lef
	cmp $^
	touch $@

# the ECO netlist against the patched RTL, scan held off and scan outputs removed
$(ECO_DIR)/equiv.sha256: FORCE $(ECO_DIR)/final.v $(ECO_DIR)/synth.v
	@$(stage_hash) $@ $(ECO_DIR)/final.v $(wildcard $(ECO_RTL)/*.sv) $(EQUIV_SCRIPT) $(EQUIV_ECO_SCRIPT) \
	  flow/scripts/remove_ports.py --value "tool=$(shell $(EQUIV_VERSION))"

$(ECO_DIR)/equiv.ok: $(ECO_DIR)/equiv.sha256
	@mkdir -p $(ECO_DIR)/logs
	THREADS=$(THREADS) PYTHON=$(PYTHON) EQUIV_TOP=$(ECO_BASE) EQUIV_DIR=$(ECO_DIR)/equiv \
	EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_STAGES=$(ECO_DIR)/synth/stages \
	EQUIV_LIBERTY="$(SS_LIBS) $(call macro_libs,$(ECO_BASE),slow)" EQUIV_BLACKBOXES="" \
	EQUIV_SOURCES="$(ECO_RTL)/rl_pkg.sv $(ECO_RTL)/$(ECO_BASE).sv" EQUIV_RTL_DIR=$(ECO_RTL) \
	EQUIV_CLOCKS="$(CLOCKS_$(ECO_BASE))" EQUIV_REMOVE_PORTS="$(SCAN_OUTPUTS)" EQUIV_HELD="scan_en=0" \
	EQUIV_EXCERPT=$(ECO_DIR)/reports/equiv_result.txt \
	bash $(EQUIV_ECO_SCRIPT) 2>&1 | tee $(ECO_DIR)/logs/equiv.log
	touch $@

# The top keeps its routed database, netlist and parasitics, as the bank's abstract is frozen.
# Only the GDS is merged again, with the ECO bank's layout in place of the base bank's.
ECO_TOP_BLOCK_GDS = $(subst $(BUILD)/$(ECO_BASE)/,$(ECO_DIR)/,$(TOP_BLOCK_GDS))

$(ECO_TOP_DIR)/gds.sha256: FORCE $(BUILD)/$(TOP)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/lef.ok
	@mkdir -p $(@D)
	@$(stage_hash) $@ $(BUILD)/$(TOP)/final.def flow/scripts/gds.py \
	  $(KLAYOUT_TECH) $(CELL_GDS) $(ECO_TOP_BLOCK_GDS) $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  --value "empty=$(GDS_ALLOW_EMPTY)"

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sha256
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(PYTHON) flow/scripts/gds.py --def $(BUILD)/$(TOP)/final.def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) --gds $(CELL_GDS) \
	  --blocks $(ECO_TOP_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --via-layers $(VIA_LAYERS) \
	  --out $@.tmp.gds 2>&1 | tee $(ECO_TOP_DIR)/logs/gds.log
	mv $@.tmp.gds $@

# scan shift through every chain of the ECO netlist; the chains are the base bank's
$(ECO_DIR)/scan_sim.sha256: FORCE $(ECO_DIR)/final.v $(BUILD)/sim/cells.v
	@$(stage_hash) $@ $(ECO_DIR)/final.v $(BUILD)/$(ECO_BASE)/reports/scan_chains.txt \
	  flow/scripts/scan_sim.py $(BUILD)/sim/cells.v $(MODELS_$(ECO_BASE)) tools/tools.mk \
	  --value "tool=$(shell $(SIM_VERSION))"

$(ECO_DIR)/scan_sim.ok: $(ECO_DIR)/scan_sim.sha256 $(BUILD)/sim/cells.v
	@mkdir -p $(ECO_DIR)/scan_sim $(ECO_DIR)/logs
	$(PYTHON) flow/scripts/scan_sim.py --netlist $(ECO_DIR)/final.v \
	  --chains $(BUILD)/$(ECO_BASE)/reports/scan_chains.txt --top $(ECO_BASE) --clocks $(CLOCKS_$(ECO_BASE)) \
	  --testbench $(ECO_DIR)/scan_sim/scan_tb.sv --models $(ECO_DIR)/scan_sim/gates.v \
	  --break $(ECO_DIR)/scan_sim/broken.v
	$(SIM_RUN) scan_tb $(BUILD)/sim/cells.v $(ECO_DIR)/scan_sim/gates.v $(MODELS_$(ECO_BASE)) \
	  $(ECO_DIR)/final.v $(ECO_DIR)/scan_sim/scan_tb.sv 2>&1 | tee $(ECO_DIR)/logs/scan_sim.log
	grep -q '^scan shift: all [0-9]* chains passed' $(ECO_DIR)/logs/scan_sim.log
	touch $@

# four-state check after reset on the final netlists with the ECO banks
.PHONY: eco-xcheck eco-flat
eco-xcheck: $(BUILD)/sim/cells.v $(ECO_DIR)/final.v
	@mkdir -p $(CHECKS_BUILD)
	$(XCHECK_NETLIST_RUN) rtl/rl_pkg.sv $(BUILD)/sim/cells.v $(XCHECK_MODELS) $(ECO_DIR)/final.v \
	  $(BUILD)/search_reorder/final.v $(BUILD)/$(TOP)/final.v $(XCHECK_TESTBENCH) 2>&1 | \
	  tee $(CHECKS_BUILD)/xcheck_eco.log
	grep -q '^reset xcheck: PASS' $(CHECKS_BUILD)/xcheck_eco.log

# flat timing of the top with the ECO banks, under the ECO top's hand-off SDCs
eco-flat: $(ECO_DIR)/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat FLAT_DIR=$(BUILD)/flat_eco \
	  FLAT_HANDOFF_SDC_DIR=$(ECO_TOP_DIR)/views HANDOFF_REVISIONS="base eco" \
	  FLAT_BLOCK_VIEWS="$(ECO_BASE) $(ECO_DIR)/final.v $(ECO_DIR)/final.spef \
	  search_reorder $(BUILD)/search_reorder/final.v $(BUILD)/search_reorder/final.spef"

# the ECO top's database, netlist and parasitics are copies of the base top's, for the hand-off
ECO_TOP_COPIES = $(foreach file,final.odb final.def final.v final.spef,$(ECO_TOP_DIR)/$(file))
$(ECO_TOP_COPIES): $(ECO_TOP_DIR)/%: $(BUILD)/$(TOP)/%
	@mkdir -p $(@D)
	cp $< $@

# the whole ECO revision from the routed base bank: patch, synthesis, ECO, views and the top
.PHONY: eco $(ECO_TOP).final
$(ECO_TOP).final: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_COPIES)
eco: $(ECO).final $(ECO_TOP).final

.PHONY: $(ECO).rtl $(ECO).synth $(ECO).route $(ECO).gds $(ECO).abstract $(ECO).equiv $(ECO).scan-sim \
  $(ECO).final
$(ECO).rtl: $(ECO_DIR)/src/patched
$(ECO).synth: $(ECO_DIR)/synth.v
$(ECO).route: $(ECO_DIR)/final.odb
$(ECO).gds: $(ECO_DIR)/final.gds
$(ECO).abstract: $(ECO_DIR)/lef.ok
$(ECO).equiv: $(ECO_DIR)/equiv.ok
$(ECO).scan-sim: $(ECO_DIR)/scan_sim.ok
$(ECO).final: $(ECO).gds $(ECO).abstract $(ECO).equiv $(ECO).scan-sim

# the ECO's slack through the spares of each level against the flow's setup and hold margins;
# the check must fail on a report with one level short of each
ECO_MARGINS = $(PYTHON) flow/scripts/eco_margins.py --settings flow/setup.tcl flow/$(ECO_BASE)/setup.tcl \
  $(call product_settings,$(ECO_BASE))

.PHONY: eco-margins eco-margins-selftest
eco-margins: $(ECO_DIR)/final.odb
	$(ECO_MARGINS) --report $(ECO_DIR)/reports/eco_level_slack.txt

eco-margins-selftest:
	@mkdir -p $(BUILD)/checks
	! $(ECO_MARGINS) --report tests/cases/eco_margins/short_hold.txt | tee $(BUILD)/checks/eco_margins_selftest.log
	grep -q '^eco margins: FAIL, u_level4, u_level1 under' $(BUILD)/checks/eco_margins_selftest.log

.DEFAULT_GOAL := $(eco_default_goal)
