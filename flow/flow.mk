flow_default_goal := $(.DEFAULT_GOAL)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS ?= 6
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# A derivative product builds in its own folder, and its settings for a level are read after
# the level's own (flow/PRODUCT/LEVEL/setup.tcl), so the 2:1 block's stages keep their inputs.
PRODUCT ?=
ifneq ($(PRODUCT),)
BUILD ?= build/$(PRODUCT)
endif
BUILD ?= build
product_settings = $(if $(PRODUCT),flow/$(PRODUCT)/$(1)/setup.tcl)
# a level's sign-off configuration (LEVEL or LEVEL_eco) in the product
level_config = signoff/$(subst _eco,,$(1))$(if $(PRODUCT),_$(PRODUCT))$(if $(filter %_eco,$(1)),_eco).toml
# a level's constraints in a mode (func, shift), which a product may name as LEVEL_SDC_MODE
mode_sdc = $(or $($(1)_SDC_$(2)),flow/constraints/$(1)_$(2).sdc)

include tools/tools.mk

# kit views
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
cell_libs = $(foreach group,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(2)_nldm_*.lib*))

# flops and clock cells come from LVT alone, so SLVT brings no sequential library
LOGIC_GROUPS = AO INVBUF OA SIMPLE
SS_LIBS = $(call cell_libs,$(LOGIC_GROUPS) SEQ,LVT_SS) $(call cell_libs,$(LOGIC_GROUPS),SLVT_SS)
FF_LIBS = $(call cell_libs,$(LOGIC_GROUPS) SEQ,LVT_FF) $(call cell_libs,$(LOGIC_GROUPS),SLVT_FF)
TT_LIBS = $(call cell_libs,$(LOGIC_GROUPS) SEQ,LVT_TT) $(call cell_libs,$(LOGIC_GROUPS),SLVT_TT)

# xp and x1p sizes crowd the pins of M1 and M2, DFFHQx4 has no scan twin, scan flops come
# in after the floorplan, and clock gates only where the RTL places them
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*
SCAN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*

# layouts of the cells for the GDS; the fake memories have LEF abstracts only
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fake.*
VIA_LAYERS = 21/0 25/0 35/0 45/0

LEVELS = lookup_bank search_reorder route_lookup
PARTITIONS = lookup_bank search_reorder
RTL_FILES = $(wildcard rtl/*.sv)

# per level
lookup_bank_MACROS = fakeram_256x64
search_reorder_MACROS = fakeregfile_64x64
route_lookup_MACROS =
route_lookup_BLOCKS = $(PARTITIONS)
CLOCKS_lookup_bank = clk_core
CLOCKS_search_reorder = clk_core
CLOCKS_route_lookup = clk_core clk_fabric
MODELS_lookup_bank = macros/fakeram_256x64.v
MODELS_search_reorder = macros/fakeregfile_64x64.v
# the partitions' stage check looks at their stitched chains, the top's at its placement with spares
CHECKED_lookup_bank = scan
CHECKED_search_reorder = scan
CHECKED_route_lookup = spares
# the partitions share one floorplan script, and the top places the partitions
FLOORPLAN_lookup_bank = flow/scripts/partition_floorplan.tcl
FLOORPLAN_search_reorder = flow/scripts/partition_floorplan.tcl
FLOORPLAN_route_lookup = flow/route_lookup/floorplan.tcl
SCAN_OUTPUTS = scan_out
PICTURE_RESOLUTION_lookup_bank = 0.12
PICTURE_RESOLUTION_search_reorder = 0.12
PICTURE_RESOLUTION_route_lookup = 0.5

# the top keeps the pins of the release that chip integration took (settings: pin_file)
FLOORPLAN_INPUTS_route_lookup = flow/scripts/released_pins.tcl flow/route_lookup/pins.txt

ifneq ($(PRODUCT),)
include flow/$(PRODUCT)/product.mk
endif

macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) \
  $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(1)/blocks/$(block).lef)
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block)_$(2).lib)

# the blocks' abstracts as the top reads them, obstructions cut back to the outline
define block_lef_rule
$(BUILD)/$(1)/blocks/$(2).lef: $(BUILD)/$(2)/views/$(2).lef flow/scripts/block_lef.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/block_lef.py --lef $$< --out $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach level,$(LEVELS),$(foreach block,$($(level)_BLOCKS),$(eval $(call block_lef_rule,$(level),$(block)))))

.PHONY: FORCE flow-versions
FORCE:

stage_hash = $(PYTHON) flow/scripts/hash_inputs.py $(PRODUCT_STAGE_INPUTS)

define level_rules
$(1)_RTL_DIR ?= rtl
$(1)_RTL ?= $$($(1)_RTL_DIR)/$(1).sv
$(1)_SDC ?= flow/constraints/$(1)_func.sdc
$(1)_SYNTH_SDC ?= $$($(1)_SDC)

$(1)_PNR_ENV = LEVEL=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  BUILD_DIR=$(BUILD)/$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(call macro_lefs,$(1))" LIBERTY="$(SS_LIBS) $(call macro_libs,$(1),slow)" \
  DONT_USE="$(SCAN_DONT_USE)" SDC=$$($(1)_SDC)

# synthesis
$(BUILD)/$(1)/synth.sha256: FORCE
	@$(stage_hash) $$@ $$(wildcard $$($(1)_RTL_DIR)/*.sv) $$($(1)_RTL) $$($(1)_SYNTH_SDC) $(SYNTH_SCRIPT) \
	  --value "libs=$(SS_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  --value "dont_use=$(DONT_USE)" --value "blackboxes=$($(1)_BLOCKS)" \
	  --value "tool=$$(shell $(SYNTH_VERSION))"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	@mkdir -p $(BUILD)/$(1)/synth/reports $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/synth/stages
	THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_RTL_DIR=$$($(1)_RTL_DIR) \
	SYNTH_SOURCES="$$($(1)_RTL_DIR)/rl_pkg.sv $$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$($(1)_BLOCKS)" SYNTH_SDC=$$($(1)_SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBERTY="$(SS_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_STAGES=$(BUILD)/$(1)/synth/stages SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports \
	SYNTH_NETLIST=$$@.tmp \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/$(1)/logs/synth.log
	mv $$@.tmp $$@

# floorplan: macros, pins, keep-outs, taps, power grid and scan flops
$(1)_VIEWS = $(call macro_lefs,$(1)) $(call macro_libs,$(1),slow)

$(BUILD)/$(1)/floorplan.sha256: FORCE $(BUILD)/$(1)/synth.v $$($(1)_VIEWS)
	@$(stage_hash) $$@ $(BUILD)/$(1)/synth.v $$($(1)_SDC) $$($(1)_VIEWS) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl \
	  flow/scripts/grid.tcl flow/scripts/scan_swap.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) $(FLOORPLAN_$(1)) \
	  $(FLOORPLAN_INPUTS_$(1)) \
	  --value "libs=$(SS_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/floorplan.def &: $(BUILD)/$(1)/floorplan.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) NETLIST=$(BUILD)/$(1)/synth.v FLOORPLAN=$(FLOORPLAN_$(1)) \
	$(PNR_RUN) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/floorplan.log

# global placement, design repair and the first timing
$(BUILD)/$(1)/place.sha256: FORCE $(BUILD)/$(1)/floorplan.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) $(call macro_libs,$(1),slow) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/key_inputs.tcl \
	  flow/scripts/key_placement.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  --value "libs=$(SS_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v &: $(BUILD)/$(1)/place.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $(PNR_RUN) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/$(1)/logs/place.log

# spare clusters by query, legalized and fixed before the scan chains and the clock tree
$(BUILD)/$(1)/spares.sha256: FORCE $(BUILD)/$(1)/place.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/place.odb $$($(1)_SDC) $(call macro_libs,$(1),slow) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/spares.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  --value "libs=$(SS_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/spares.odb $(BUILD)/$(1)/spares.def $(BUILD)/$(1)/spares.v &: $(BUILD)/$(1)/spares.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $(PNR_RUN) flow/scripts/spares.tcl 2>&1 | tee $(BUILD)/$(1)/logs/spares.log

# constraints, macros, supplies and scan chains of the placed design
$(BUILD)/$(1)/check.sha256: FORCE $(BUILD)/$(1)/$(CHECKED_$(1)).odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/$(CHECKED_$(1)).odb $(BUILD)/$(1)/$(CHECKED_$(1)).def \
	  $$($(1)_SDC) $(call macro_libs,$(1),slow) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/check.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  scripts/check_floorplan.py tools/tools.mk

$(BUILD)/$(1)/check.ok: $(BUILD)/$(1)/check.sha256
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) CHECKED=$(CHECKED_$(1)) $(PNR_RUN) flow/scripts/check.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/logs/check.log
	@if grep -E '$(PNR_UNMATCHED)' $(BUILD)/$(1)/logs/check.log; then \
	  echo "check: a constraint matches nothing"; exit 1; fi
	@if grep -E '$(PNR_UNCONSTRAINED)' $(BUILD)/$(1)/logs/check.log; then \
	  echo "check: unconstrained endpoints"; exit 1; fi
	grep -q '^check: pass' $(BUILD)/$(1)/logs/check.log
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/$(CHECKED_$(1)).def \
	  --stage $(CHECKED_$(1)) --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) \
	  --settings flow/setup.tcl flow/$(1)/setup.tcl $(call product_settings,$(1))
	touch $$@

# pictures of a stage's DEF
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(call macro_lefs,$(1))" DEF=$$< RESOLUTION=$(PICTURE_RESOLUTION_$(1)) IMAGE=$$@ \
	openroad -no_init -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: $(1).synth $(1).floorplan $(1).place $(1).spares $(1).check $(1).picture
$(1).synth: $(BUILD)/$(1)/synth.v
$(1).floorplan: $(BUILD)/$(1)/floorplan.odb
$(1).place: $(BUILD)/$(1)/place.odb
$(1).spares: $(BUILD)/$(1)/spares.odb
$(1).check: $(BUILD)/$(1)/check.ok
$(1).picture: $(BUILD)/$(1)/place.png

# start a stage again whatever its inputs say
.PHONY: $(1).redo-synth $(1).redo-floorplan $(1).redo-place $(1).redo-spares
$(1).redo-synth $(1).redo-floorplan $(1).redo-place $(1).redo-spares: $(1).redo-%:
	rm -f $(BUILD)/$(1)/$$*.sha256
	$$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(1).$$*
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partitions from placement to GDS and views
define partition_rules
$(1)_FAST_ENV = FAST_LIBERTY="$(FF_LIBS) $(call macro_libs,$(1),fast)"

# scan chains by location after the first global placement, then incremental placement. The
# stitched list is kept apart, as the clock tree stage orders the chains again.
$(BUILD)/$(1)/scan.sha256: FORCE $(BUILD)/$(1)/spares.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/spares.odb $$($(1)_SDC) $(call macro_libs,$(1),slow) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/scan.tcl flow/scripts/scan_stitch.tcl \
	  flow/$(1)/setup.tcl $(call product_settings,$(1)) --value "libs=$(SS_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/scan.odb $(BUILD)/$(1)/scan.def $(BUILD)/$(1)/scan.v \
    $(BUILD)/$(1)/reports/scan_chains_stitched.txt &: $(BUILD)/$(1)/scan.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $(PNR_RUN) flow/scripts/scan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/scan.log
	mv $(BUILD)/$(1)/reports/scan_chains.txt $(BUILD)/$(1)/reports/scan_chains_stitched.txt

# clock tree with the macros on a branch of their own, the chains ordered along it, then repair
# at SS and FF
$(BUILD)/$(1)/cts.sha256: FORCE $(BUILD)/$(1)/scan.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/scan.odb $(BUILD)/$(1)/reports/scan_chains_stitched.txt \
	  $$($(1)_SDC) $(call macro_libs,$(1),slow) $(call macro_libs,$(1),fast) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl \
	  flow/scripts/macro_clock.tcl flow/scripts/clock_gates.tcl flow/scripts/cts_reference_gap.tcl \
	  flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  --value "libs=$(SS_LIBS) $(FF_LIBS)" --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/cts.def $(BUILD)/$(1)/reports/scan_chains.txt &: \
    $(BUILD)/$(1)/cts.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $$($(1)_FAST_ENV) $(PNR_RUN) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/$(1)/logs/cts.log

# global route with repair, detailed route, fillers, and the final database, DEF, netlist
# and parasitics
$(BUILD)/$(1)/route.sha256: FORCE $(BUILD)/$(1)/cts.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/cts.odb $$($(1)_SDC) $(call macro_libs,$(1),slow) \
	  $(call macro_libs,$(1),fast) flow/setup.tcl flow/scripts/load.tcl flow/scripts/route.tcl \
	  flow/scripts/route_hold.tcl flow/scripts/changed_nets.tcl flow/scripts/macro_clock.tcl \
	  flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  --value "libs=$(SS_LIBS) $(FF_LIBS)" \
	  --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
    $(BUILD)/$(1)/route.sha256
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $$($(1)_FAST_ENV) $(PNR_RUN) flow/scripts/route.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/logs/route.log
	$$($(1)_PNR_ENV) $$($(1)_FAST_ENV) $(PNR_RUN) flow/scripts/route_hold.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/logs/route_hold.log

# GDS: the cells' layouts merged into the routed DEF
$(BUILD)/$(1)/gds.sha256: FORCE $(BUILD)/$(1)/final.def
	@$(stage_hash) $$@ $(BUILD)/$(1)/final.def flow/scripts/gds.py $(KLAYOUT_TECH) $(CELL_GDS) \
	  $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) --value "empty=$(GDS_ALLOW_EMPTY)"

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha256
	$(PYTHON) flow/scripts/gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --via-layers $(VIA_LAYERS) --out $$@.tmp.gds 2>&1 | \
	  tee $(BUILD)/$(1)/logs/gds.log
	mv $$@.tmp.gds $$@

# abstract and timing models for the top: LEF, and Liberty at each corner from a session
# of its own on the routed wires
$(BUILD)/$(1)/abstract.sha256: FORCE $(BUILD)/$(1)/final.odb
	@$(stage_hash) $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $$($(1)_SDC) flow/setup.tcl \
	  flow/scripts/load.tcl flow/scripts/abstract.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) \
	  --value "tool=$$(shell $(PNR_VERSION))"

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)/abstract.sha256
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) CORNER=slow \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/abstract_slow.log
	$$($(1)_PNR_ENV) LIBERTY="$(FF_LIBS) $(call macro_libs,$(1),fast)" CORNER=fast \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/abstract_fast.log
	$$($(1)_PNR_ENV) LIBERTY="$(TT_LIBS) $(call macro_libs,$(1),typical)" CORNER=typical \
	  $(PNR_RUN) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/abstract_typical.log

# scan shift through every chain of the final netlist
$(BUILD)/$(1)/scan_sim.sha256: FORCE $(BUILD)/$(1)/final.v $(BUILD)/sim/cells.v
	@$(stage_hash) $$@ $(BUILD)/$(1)/final.v $(BUILD)/$(1)/reports/scan_chains.txt \
	  flow/scripts/scan_sim.py $(BUILD)/sim/cells.v $(MODELS_$(1)) tools/tools.mk \
	  --value "tool=$$(shell $(SIM_VERSION))"

$(BUILD)/$(1)/scan_sim.ok: $(BUILD)/$(1)/scan_sim.sha256 $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/$(1)/scan_sim $(BUILD)/$(1)/logs
	$(PYTHON) flow/scripts/scan_sim.py --netlist $(BUILD)/$(1)/final.v \
	  --chains $(BUILD)/$(1)/reports/scan_chains.txt --top $(1) --clocks $(CLOCKS_$(1)) \
	  --testbench $(BUILD)/$(1)/scan_sim/scan_tb.sv --models $(BUILD)/$(1)/scan_sim/gates.v \
	  --break $(BUILD)/$(1)/scan_sim/broken.v
	$(SIM_RUN) scan_tb $(BUILD)/sim/cells.v $(BUILD)/$(1)/scan_sim/gates.v $(MODELS_$(1)) \
	  $(BUILD)/$(1)/final.v $(BUILD)/$(1)/scan_sim/scan_tb.sv 2>&1 | tee $(BUILD)/$(1)/logs/scan_sim.log
	grep -q '^scan shift: all [0-9]* chains passed' $(BUILD)/$(1)/logs/scan_sim.log
	touch $$@

# the shift simulation must fail where one chain takes a constant
.PHONY: $(1).scan-sim-selftest
$(1).scan-sim-selftest: $(BUILD)/$(1)/scan_sim.ok
	! $(SIM_RUN) scan_tb $(BUILD)/sim/cells.v $(BUILD)/$(1)/scan_sim/gates.v $(MODELS_$(1)) \
	  $(BUILD)/$(1)/scan_sim/broken.v $(BUILD)/$(1)/scan_sim/scan_tb.sv 2>&1 | \
	  tee $(BUILD)/$(1)/logs/scan_sim_broken.log
	grep -q '^scan chain 0 .* [1-9][0-9]* wrong$$$$' $(BUILD)/$(1)/logs/scan_sim_broken.log

# the chain check must fail where two scan outputs are swapped
.PHONY: $(1).scan-check-selftest
$(1).scan-check-selftest: $(BUILD)/$(1)/scan.def
	sed -e 's/( PIN scan_out\[0\] )/( PIN scan_out[swap] )/' -e 's/( PIN scan_out\[1\] )/( PIN scan_out[0] )/' \
	  -e 's/( PIN scan_out\[swap\] )/( PIN scan_out[1] )/' $$< > $(BUILD)/$(1)/scan_swapped.def
	! $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/scan_swapped.def --stage scan \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) --settings flow/setup.tcl flow/$(1)/setup.tcl $(call product_settings,$(1)) | \
	  tee $(BUILD)/$(1)/logs/scan_check_swapped.log
	grep -q 'scan chain from scan_in\[0\] ends at scan_out\[1\], not scan_out\[0\]' \
	  $(BUILD)/$(1)/logs/scan_check_swapped.log

# congestion map of the global routes over the placed tree, drawn by OpenROAD
$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/cts.def flow/scripts/congestion.tcl flow/$(1)/setup.tcl $(call product_settings,$(1))
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(call macro_lefs,$(1))" DEF=$$< LEVEL=$(1) \
	RESOLUTION=$(PICTURE_RESOLUTION_$(1)) IMAGE=$$@ \
	openroad -no_init -threads 2 -exit flow/scripts/congestion.tcl > $(BUILD)/$(1)/logs/congestion.log 2>&1

# floorplan and scan targets on the routed layout
.PHONY: $(1).final-check
$(1).final-check: $(BUILD)/$(1)/final.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --stage route \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) --settings flow/setup.tcl flow/$(1)/setup.tcl $(call product_settings,$(1))

.PHONY: $(1).scan $(1).cts $(1).route $(1).gds $(1).abstract $(1).scan-sim $(1).final-picture $(1).final \
  $(1).congestion-picture
$(1).scan: $(BUILD)/$(1)/scan.odb
$(1).cts: $(BUILD)/$(1)/cts.odb
$(1).route: $(BUILD)/$(1)/final.odb
$(1).gds: $(BUILD)/$(1)/final.gds
$(1).abstract: $(BUILD)/$(1)/views/$(1).lef
$(1).scan-sim: $(BUILD)/$(1)/scan_sim.ok
$(1).final-picture: $(BUILD)/$(1)/final.png
$(1).congestion-picture: $(BUILD)/$(1)/congestion.png
$(1).final: $(1).gds $(1).abstract $(1).scan-sim $(1).final-picture $(1).congestion-picture

.PHONY: $(1).redo-scan $(1).redo-cts $(1).redo-route
$(1).redo-scan $(1).redo-cts $(1).redo-route: $(1).redo-%:
	rm -f $(BUILD)/$(1)/$$*.sha256
	$$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(1).$$*
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# worst path of each search comparison, at placement and on the routed layout
SEARCH_PATH_STAGES = place final
$(foreach stage,$(SEARCH_PATH_STAGES),$(BUILD)/search_reorder/reports/search_paths_$(stage).txt): \
    $(BUILD)/search_reorder/reports/search_paths_%.txt: $(BUILD)/search_reorder/%.odb flow/scripts/search_paths.tcl
	$(search_reorder_PNR_ENV) STAGE=$* REPORT=$@ $(PNR_RUN) flow/scripts/search_paths.tcl \
	  > $(BUILD)/search_reorder/logs/search_paths_$*.log 2>&1 || { tail -20 $(BUILD)/search_reorder/logs/search_paths_$*.log; exit 1; }
	cat $@

.PHONY: search_reorder.search-paths
search_reorder.search-paths: $(foreach stage,$(SEARCH_PATH_STAGES),$(BUILD)/search_reorder/reports/search_paths_$(stage).txt)

# Period table: the endpoints of a routed level below PATH_TABLE_SLACK ps, in the classes of
# flow/path_classes.txt, with the parts of each class's worst path; setup at SS and hold at FF,
# each corner in a session of its own. It times the layout in build/ as it stands, under the
# level's SDC or PATH_TABLE_SDC, and builds nothing.
PATH_TABLE_SLACK ?= 25
PATH_TABLE_DIR ?= $(BUILD)/path_table
define path_table_rules
.PHONY: $(1).path-table
$(1).path-table:
	@for file in $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef; do \
	  test -s $$$$file || { echo "path table: $$$$file is missing"; exit 1; }; done
	@mkdir -p $(PATH_TABLE_DIR)/$(1)
	rm -f $(PATH_TABLE_DIR)/$(1)/setup_slow* $(PATH_TABLE_DIR)/$(1)/hold_fast*
	$$($(1)_PNR_ENV) SDC=$$(or $$(PATH_TABLE_SDC),$$($(1)_SDC)) CLASSES=flow/path_classes.txt \
	  CHECK=setup CORNER=slow SLACK_MAX=$(PATH_TABLE_SLACK) OUT=$(PATH_TABLE_DIR)/$(1)/setup_slow \
	  $(PNR_RUN) flow/scripts/path_table.tcl > $(PATH_TABLE_DIR)/$(1)/setup_slow.log 2>&1 || \
	  { tail -20 $(PATH_TABLE_DIR)/$(1)/setup_slow.log; exit 1; }
	$$($(1)_PNR_ENV) LIBERTY="$(FF_LIBS) $$(call macro_libs,$(1),fast)" \
	  SDC=$$(or $$(PATH_TABLE_SDC),$$($(1)_SDC)) CLASSES=flow/path_classes.txt \
	  CHECK=hold CORNER=fast SLACK_MAX=$(PATH_TABLE_SLACK) OUT=$(PATH_TABLE_DIR)/$(1)/hold_fast \
	  $(PNR_RUN) flow/scripts/path_table.tcl > $(PATH_TABLE_DIR)/$(1)/hold_fast.log 2>&1 || \
	  { tail -20 $(PATH_TABLE_DIR)/$(1)/hold_fast.log; exit 1; }
	$(PYTHON) flow/scripts/path_table.py --level $(1) --check setup --corner slow \
	  --prefix $(PATH_TABLE_DIR)/$(1)/setup_slow --out $(PATH_TABLE_DIR)/$(1)/setup_slow.table
	$(PYTHON) flow/scripts/path_table.py --level $(1) --check hold --corner fast \
	  --prefix $(PATH_TABLE_DIR)/$(1)/hold_fast --out $(PATH_TABLE_DIR)/$(1)/hold_fast.table
endef
$(foreach level,$(LEVELS),$(eval $(call path_table_rules,$(level))))

# Clock tree report of a routed level at SS and FF, one session a corner: cells, levels, wire,
# and the arrivals at gated and ungated sinks. It reads the layout in build/ as it stands and
# builds nothing.
define clock_tree_rules
.PHONY: $(1).clock-tree
$(1).clock-tree:
	@for file in $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef; do \
	  test -s $$$$file || { echo "clock tree: $$$$file is missing"; exit 1; }; done
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	rm -f $(BUILD)/$(1)/reports/clock_tree_*.txt
	$$($(1)_PNR_ENV) CORNER=slow REPORT=$(BUILD)/$(1)/reports/clock_tree_slow.txt \
	  $(PNR_RUN) flow/scripts/clock_tree.tcl > $(BUILD)/$(1)/logs/clock_tree_slow.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/clock_tree_slow.log; exit 1; }
	$$($(1)_PNR_ENV) LIBERTY="$(FF_LIBS) $$(call macro_libs,$(1),fast)" CORNER=fast \
	  REPORT=$(BUILD)/$(1)/reports/clock_tree_fast.txt \
	  $(PNR_RUN) flow/scripts/clock_tree.tcl > $(BUILD)/$(1)/logs/clock_tree_fast.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/clock_tree_fast.log; exit 1; }
	cat $(BUILD)/$(1)/reports/clock_tree_slow.txt $(BUILD)/$(1)/reports/clock_tree_fast.txt
endef
$(foreach level,$(LEVELS),$(eval $(call clock_tree_rules,$(level))))

# The hand-off reference gap of a level's tree, as the clock-tree stage judges it, from cts.odb as
# it stands (the top's clock nets from its trial route). It builds nothing.
reference_gap_run = $($(1)_PNR_ENV) $(if $(filter $(TOP),$(1)),$(TOP_FAST_ENV),$($(1)_FAST_ENV)) \
  DATABASE=$(BUILD)/$(1)/cts.odb CLOCK_SPEF="$(if $(filter $(TOP),$(1)),$(BUILD)/$(TOP)/cts_clock.spef)" \
  $(PNR_RUN) flow/scripts/reference_gap_session.tcl

define reference_gap_rules
.PHONY: $(1).reference-gap
$(1).reference-gap:
	@test -s $(BUILD)/$(1)/cts.odb || { echo "reference gap: $(BUILD)/$(1)/cts.odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$$(call reference_gap_run,$(1)) 2>&1 | tee $(BUILD)/$(1)/logs/reference_gap.log
endef
$(foreach level,$(LEVELS),$(eval $(call reference_gap_rules,$(level))))

# the gap check must stop on the search partition's tree under a limit of 0 ps, which no tree meets
REFERENCE_GAP_SELFTEST = $(BUILD)/reference_gap_selftest

.PHONY: reference-gap-selftest
reference-gap-selftest:
	@test -s $(BUILD)/search_reorder/cts.odb || { echo "reference gap: no search_reorder cts.odb"; exit 1; }
	rm -rf $(REFERENCE_GAP_SELFTEST)
	mkdir -p $(REFERENCE_GAP_SELFTEST)
	! REFERENCE_GAP_LIMIT=0 GAP_REPORT=$(REFERENCE_GAP_SELFTEST)/cts_reference_gap.txt \
	  $(call reference_gap_run,search_reorder) 2>&1 | tee $(REFERENCE_GAP_SELFTEST)/gap.log
	grep -q '^result: fail$$' $(REFERENCE_GAP_SELFTEST)/cts_reference_gap.txt
	grep -E -q 'reference gap: the best reference register lies [0-9.]+ ps off the helper.s pin, over 0.00 ps' \
	  $(REFERENCE_GAP_SELFTEST)/gap.log

# the top from placement to GDS, with the partitions as hardened blocks
TOP = route_lookup
TOP_FAST_ENV = FAST_LIBERTY="$(FF_LIBS) $(call macro_libs,$(TOP),fast)"
TOP_BLOCK_GDS = $(foreach block,$($(TOP)_BLOCKS),$(BUILD)/$(block)/final.gds)
TOP_BLOCK_NETLISTS = $(foreach block,$($(TOP)_BLOCKS),$(BUILD)/$(block)/final.v)
TOP_POWER = $(BUILD)/$(TOP)/power

# feed points under the bumps, from the floorplan's die and M9 straps: a [power] table that the
# sign-off settings include, and a source file for each rail for the route stage's drop analysis
$(TOP_POWER)/sources.toml $(TOP_POWER)/VDD.vsrc $(TOP_POWER)/VSS.vsrc &: $(BUILD)/$(TOP)/floorplan.def \
    flow/scripts/power_sources.py flow/$(TOP)/setup.tcl $(call product_settings,$(TOP))
	@mkdir -p $(TOP_POWER)
	$(PYTHON) flow/scripts/power_sources.py --def $(BUILD)/$(TOP)/floorplan.def \
	  --settings flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) --toml $(TOP_POWER)/sources.toml \
	  --vsrc VDD=$(TOP_POWER)/VDD.vsrc VSS=$(TOP_POWER)/VSS.vsrc

# each partition's mean register latency behind its clock pin, read from its routed tree with
# the timing model's constraints, one corner a session; the top's tree balances against these
TOP_LATENCY_CORNERS = slow fast
TOP_BLOCK_LATENCY = $(BUILD)/$(TOP)/blocks/clock_latency.txt
latency_liberty_slow = $(SS_LIBS) $(call macro_libs,$(1),slow)
latency_liberty_fast = $(FF_LIBS) $(call macro_libs,$(1),fast)

define block_latency_rules
$(BUILD)/$(TOP)/blocks/$(1)_$(2).latency: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    $(BUILD)/$(1)/views/$(1).lef flow/scripts/block_latency.tcl flow/scripts/macro_clock.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) LIBERTY="$$(call latency_liberty_$(2),$(1))" CORNER=$(2) LATENCY_REPORT=$$@ \
	  $(PNR_RUN) flow/scripts/block_latency.tcl 2>&1 | tee $(BUILD)/$(1)/logs/block_latency_$(2).log
	test -s $$@
endef
$(foreach block,$($(TOP)_BLOCKS),$(foreach corner,$(TOP_LATENCY_CORNERS),\
  $(eval $(call block_latency_rules,$(block),$(corner)))))

$(TOP_BLOCK_LATENCY): $(foreach block,$($(TOP)_BLOCKS),$(foreach corner,$(TOP_LATENCY_CORNERS),\
    $(BUILD)/$(TOP)/blocks/$(block)_$(corner).latency))
	cat $^ > $@.tmp
	mv $@.tmp $@

# scan chains of the top's own flops by location; the partitions' chains are wired in the RTL.
# The stitched list is kept apart, as the clock tree stage orders the chains again.
$(BUILD)/$(TOP)/scan.sha256: FORCE $(BUILD)/$(TOP)/spares.odb
	@$(stage_hash) $@ $(BUILD)/$(TOP)/spares.odb $($(TOP)_SDC) $(call macro_libs,$(TOP),slow) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/scan.tcl flow/scripts/scan_stitch.tcl \
	  flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) --value "libs=$(SS_LIBS)" --value "tool=$(shell $(PNR_VERSION))"

$(BUILD)/$(TOP)/scan.odb $(BUILD)/$(TOP)/scan.def $(BUILD)/$(TOP)/scan.v \
    $(BUILD)/$(TOP)/reports/scan_chains_stitched.txt &: $(BUILD)/$(TOP)/scan.sha256
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$($(TOP)_PNR_ENV) $(PNR_RUN) flow/scripts/scan.tcl 2>&1 | tee $(BUILD)/$(TOP)/logs/scan.log
	mv $(BUILD)/$(TOP)/reports/scan_chains.txt $(BUILD)/$(TOP)/reports/scan_chains_stitched.txt

# clock trees balanced against the partitions' insertion delays, the chains ordered along the
# trees, then repair at SS and FF
$(BUILD)/$(TOP)/cts.sha256: FORCE $(BUILD)/$(TOP)/scan.odb $(TOP_BLOCK_LATENCY)
	@$(stage_hash) $@ $(BUILD)/$(TOP)/scan.odb $(BUILD)/$(TOP)/reports/scan_chains_stitched.txt \
	  $(TOP_BLOCK_LATENCY) $($(TOP)_SDC) $(call macro_libs,$(TOP),slow) $(call macro_libs,$(TOP),fast) \
	  flow/setup.tcl flow/scripts/load.tcl flow/scripts/top_cts.tcl flow/scripts/scan_reorder.tcl \
	  flow/scripts/cts_key_inputs.tcl flow/scripts/key_inputs.tcl \
	  flow/scripts/macro_clock.tcl flow/scripts/clock_gates.tcl flow/scripts/cts_reference_gap.tcl \
	  flow/scripts/reference_trim.tcl \
	  flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) \
	  --value "libs=$(SS_LIBS) $(FF_LIBS)" --value "tool=$(shell $(PNR_VERSION))"

$(BUILD)/$(TOP)/cts.odb $(BUILD)/$(TOP)/cts.def $(BUILD)/$(TOP)/reports/scan_chains.txt &: \
    $(BUILD)/$(TOP)/cts.sha256
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$($(TOP)_PNR_ENV) $(TOP_FAST_ENV) BLOCK_LATENCY=$(TOP_BLOCK_LATENCY) $(PNR_RUN) flow/scripts/top_cts.tcl 2>&1 | tee $(BUILD)/$(TOP)/logs/cts.log

# global route with repair, detailed route to M7, fillers, extraction and the grid's drop
$(BUILD)/$(TOP)/route.sha256: FORCE $(BUILD)/$(TOP)/cts.odb $(TOP_POWER)/VDD.vsrc $(TOP_POWER)/VSS.vsrc
	@$(stage_hash) $@ $(BUILD)/$(TOP)/cts.odb $($(TOP)_SDC) $(call macro_libs,$(TOP),slow) \
	  $(call macro_libs,$(TOP),fast) flow/setup.tcl flow/scripts/load.tcl flow/scripts/route.tcl \
	  flow/scripts/top_route.tcl flow/scripts/key_hold_trim.tcl flow/scripts/macro_clock.tcl \
	  flow/scripts/changed_nets.tcl \
	  flow/scripts/reference_trim.tcl \
	  flow/scripts/key_inputs.tcl flow/scripts/reset_order.tcl flow/scripts/reset_order_eco.tcl \
	  $(TOP_POWER)/VDD.vsrc $(TOP_POWER)/VSS.vsrc \
	  flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) \
	  --value "libs=$(SS_LIBS) $(FF_LIBS) $(TT_LIBS)" --value "tool=$(shell $(PNR_VERSION))"

$(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/final.spef &: \
    $(BUILD)/$(TOP)/route.sha256
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$($(TOP)_PNR_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/scripts/top_route.tcl 2>&1 | \
	  tee $(BUILD)/$(TOP)/logs/route.log
	$($(TOP)_PNR_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/scripts/key_hold_trim.tcl 2>&1 | \
	  tee $(BUILD)/$(TOP)/logs/key_hold_trim.log
	$($(TOP)_PNR_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/scripts/reset_order_eco.tcl 2>&1 | \
	  tee $(BUILD)/$(TOP)/logs/reset_order.log

# GDS: the cells' layouts and the partitions' own GDS merged into the routed DEF
$(BUILD)/$(TOP)/gds.sha256: FORCE $(BUILD)/$(TOP)/final.def
	@$(stage_hash) $@ $(BUILD)/$(TOP)/final.def flow/scripts/gds.py \
	  $(KLAYOUT_TECH) $(CELL_GDS) $(TOP_BLOCK_GDS) $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  --value "empty=$(GDS_ALLOW_EMPTY)"

$(BUILD)/$(TOP)/final.gds: $(BUILD)/$(TOP)/gds.sha256
	$(PYTHON) flow/scripts/gds.py --def $(BUILD)/$(TOP)/final.def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) --gds $(CELL_GDS) \
	  --blocks $(TOP_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --via-layers $(VIA_LAYERS) \
	  --out $@.tmp.gds 2>&1 | tee $(BUILD)/$(TOP)/logs/gds.log
	mv $@.tmp.gds $@

# scan shift through the top's own chains; the partitions stand as empty modules, as their
# chains are shifted in their own runs
$(BUILD)/$(TOP)/scan_sim.sha256: FORCE $(BUILD)/$(TOP)/final.v $(BUILD)/sim/cells.v
	@$(stage_hash) $@ $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/reports/scan_chains.txt \
	  flow/scripts/scan_sim.py flow/scripts/block_stubs.py $(TOP_BLOCK_NETLISTS) \
	  $(BUILD)/sim/cells.v tools/tools.mk --value "tool=$(shell $(SIM_VERSION))"

$(BUILD)/$(TOP)/scan_sim.ok: $(BUILD)/$(TOP)/scan_sim.sha256 $(BUILD)/sim/cells.v
	@mkdir -p $(BUILD)/$(TOP)/scan_sim $(BUILD)/$(TOP)/logs
	$(PYTHON) flow/scripts/scan_sim.py --netlist $(BUILD)/$(TOP)/final.v \
	  --chains $(BUILD)/$(TOP)/reports/scan_chains.txt --top $(TOP) --clocks $(CLOCKS_$(TOP)) \
	  --testbench $(BUILD)/$(TOP)/scan_sim/scan_tb.sv --models $(BUILD)/$(TOP)/scan_sim/gates.v \
	  --break $(BUILD)/$(TOP)/scan_sim/broken.v
	$(PYTHON) flow/scripts/block_stubs.py --netlists $(TOP_BLOCK_NETLISTS) \
	  --out $(BUILD)/$(TOP)/scan_sim/blocks.v
	$(SIM_RUN) scan_tb $(BUILD)/sim/cells.v $(BUILD)/$(TOP)/scan_sim/gates.v \
	  $(BUILD)/$(TOP)/scan_sim/blocks.v $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/scan_sim/scan_tb.sv 2>&1 | \
	  tee $(BUILD)/$(TOP)/logs/scan_sim.log
	grep -q '^scan shift: all [0-9]* chains passed' $(BUILD)/$(TOP)/logs/scan_sim.log
	touch $@

# the shift simulation must fail where one chain takes a constant
.PHONY: $(TOP).scan-sim-selftest
$(TOP).scan-sim-selftest: $(BUILD)/$(TOP)/scan_sim.ok
	! $(SIM_RUN) scan_tb $(BUILD)/sim/cells.v $(BUILD)/$(TOP)/scan_sim/gates.v \
	  $(BUILD)/$(TOP)/scan_sim/blocks.v $(BUILD)/$(TOP)/scan_sim/broken.v \
	  $(BUILD)/$(TOP)/scan_sim/scan_tb.sv 2>&1 | tee $(BUILD)/$(TOP)/logs/scan_sim_broken.log
	grep -q '^scan chain 0 .* [1-9][0-9]* wrong$$' $(BUILD)/$(TOP)/logs/scan_sim_broken.log

# the key inputs' setup at SS on the saved tree and global-route stages, against the floors of
# the settings, which KEY_SETTINGS can override; it builds nothing
KEY_SETTINGS ?=
key_inputs_run = $($(TOP)_PNR_ENV) $(TOP_FAST_ENV) KEY_STAGE=$(1) KEY_SETTINGS=$(2) \
  KEY_REPORT=$(BUILD)/$(TOP)/reports/$(1)_key_inputs_$(3).txt \
  $(PNR_RUN) flow/scripts/key_inputs_check.tcl 2>&1 | tee $(BUILD)/$(TOP)/logs/key_inputs_$(1)_$(3).log

.PHONY: $(TOP).key-inputs $(TOP).key-inputs-selftest
$(TOP).key-inputs:
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$(call key_inputs_run,cts,$(KEY_SETTINGS),check)
	$(call key_inputs_run,groute,$(KEY_SETTINGS),check)

# the routed top's signal pins against the committed list that its floorplan placed them from
# (the pins of the release that chip integration took), each edge within one database unit; the
# failing case moves one pin by 64 units
TOP_PIN_FILE ?= flow/route_lookup/pins.txt

.PHONY: $(TOP).pins-check $(TOP).pins-check-selftest
$(TOP).pins-check: $(BUILD)/$(TOP)/final.def
	$(PYTHON) flow/scripts/pin_file.py --def $< --compare $(TOP_PIN_FILE)

$(TOP).pins-check-selftest: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	awk '/^PINS/ {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- / {signal = /USE SIGNAL/} \
	  pins && signal && !moved && /(PLACED|FIXED) \( / { sub(/\( [0-9]+ /, "( 64 "); moved = 1 } { print }' \
	  $< > $(BUILD)/$(TOP)/reports/pins_moved.def
	test $$(diff $< $(BUILD)/$(TOP)/reports/pins_moved.def | grep -c '^>') -eq 1
	! $(PYTHON) flow/scripts/pin_file.py --def $(BUILD)/$(TOP)/reports/pins_moved.def \
	  --compare $(TOP_PIN_FILE) | tee $(BUILD)/$(TOP)/logs/pins_selftest.log
	grep -q "^pins: FAIL, 1 of [0-9]* pins differ from $(TOP_PIN_FILE)" $(BUILD)/$(TOP)/logs/pins_selftest.log

# the fabric reset's fall at the AHB slave on the routed top: the held data's clock gate must
# decide after the request flop by reset_order_guard at SS and FF (scripts/reset_order.tcl); the
# failing case raises the guard beyond the fabric cycle
reset_paths_run = $($(TOP)_PNR_ENV) $(TOP_FAST_ENV) RESET_SETTINGS=$(1) \
  RESET_REPORT=$(BUILD)/$(TOP)/reports/reset_paths_$(2).txt \
  $(PNR_RUN) flow/scripts/reset_paths.tcl 2>&1 | tee $(BUILD)/$(TOP)/logs/reset_paths_$(2).log

.PHONY: $(TOP).reset-paths $(TOP).reset-paths-selftest
$(TOP).reset-paths: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$(call reset_paths_run,,check)

$(TOP).reset-paths-selftest: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	! $(call reset_paths_run,tests/cases/reset_order/raised_guard.tcl,selftest)
	grep -q "reset order: the held data's clock gate can decide before the request flop: slow .* fast .*, guard 2000 ps" \
	  $(BUILD)/$(TOP)/logs/reset_paths_selftest.log

# both checks must stop on floors above every key input's setup
key_inputs_case = tests/cases/key_inputs/raised_floors.tcl
$(TOP).key-inputs-selftest:
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	for stage in cts groute; do \
	  ! $(call key_inputs_run,$${stage},$(key_inputs_case),selftest) || exit 1; \
	  grep -q "key inputs: key.* ps of setup at SS after $$stage, under the floor of .* (key_setup_floor_$$stage)" \
	    $(BUILD)/$(TOP)/logs/key_inputs_$${stage}_selftest.log || exit 1; done

# congestion map of the global routes over the placed tree
$(BUILD)/$(TOP)/congestion.png: $(BUILD)/$(TOP)/cts.def flow/scripts/congestion.tcl flow/$(TOP)/setup.tcl $(call product_settings,$(TOP))
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(call macro_lefs,$(TOP))" DEF=$< LEVEL=$(TOP) \
	RESOLUTION=$(PICTURE_RESOLUTION_$(TOP)) IMAGE=$@ \
	openroad -no_init -threads 2 -exit flow/scripts/congestion.tcl > $(BUILD)/$(TOP)/logs/congestion.log 2>&1

# The sign-off settings read the feed points from the build, so every top target from
# placement on makes them, and the routed DEF must give the same points.
.PHONY: $(TOP).power-sources $(TOP).power-sources-check $(TOP).power-sources-selftest
$(TOP).power-sources: $(TOP_POWER)/sources.toml
$(TOP).place: $(TOP_POWER)/sources.toml

$(TOP).power-sources-check: $(BUILD)/$(TOP)/final.def $(TOP_POWER)/sources.toml
	$(PYTHON) flow/scripts/power_sources.py --def $< --settings flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) \
	  --check $(TOP_POWER)/sources.toml

# the check must fail on the routed DEF with its die cut 50 um short
$(TOP).power-sources-selftest: $(BUILD)/$(TOP)/final.def $(TOP_POWER)/sources.toml
	awk '/^DIEAREA / {$$7 -= 50000} {print}' $< > $(TOP_POWER)/short_die.def
	! $(PYTHON) flow/scripts/power_sources.py --def $(TOP_POWER)/short_die.def \
	  --settings flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) --check $(TOP_POWER)/sources.toml 2>&1 | \
	  tee $(BUILD)/$(TOP)/logs/power_sources_selftest.log
	grep -q 'does not hold the feed points' $(BUILD)/$(TOP)/logs/power_sources_selftest.log
	rm $(TOP_POWER)/short_die.def

.PHONY: $(TOP).scan $(TOP).cts $(TOP).route $(TOP).gds $(TOP).scan-sim $(TOP).final-picture \
  $(TOP).congestion-picture $(TOP).final
$(TOP).scan: $(BUILD)/$(TOP)/scan.odb
$(TOP).cts: $(BUILD)/$(TOP)/cts.odb
$(TOP).route: $(BUILD)/$(TOP)/final.odb
$(TOP).gds: $(BUILD)/$(TOP)/final.gds
$(TOP).scan-sim: $(BUILD)/$(TOP)/scan_sim.ok
$(TOP).final-picture: $(BUILD)/$(TOP)/final.png
$(TOP).congestion-picture: $(BUILD)/$(TOP)/congestion.png
$(TOP).final: $(TOP).gds $(TOP).scan-sim $(TOP).final-picture $(TOP).congestion-picture \
  $(TOP).power-sources-check

.PHONY: $(TOP).redo-scan $(TOP).redo-cts $(TOP).redo-route
$(TOP).redo-scan $(TOP).redo-cts $(TOP).redo-route: $(TOP).redo-%:
	rm -f $(BUILD)/$(TOP)/$*.sha256
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP).$*

# every chain of the final netlist traced from its scan input to its scan output and held to
# the chain list, and the list held to the ports, lengths and flops that the scan stage stitched
define chain_check_rules
$(BUILD)/$(1)/chain_check.sha256: FORCE $(BUILD)/$(1)/final.v
	@$(stage_hash) $$@ $(BUILD)/$(1)/final.v $(BUILD)/$(1)/reports/scan_chains.txt \
	  $(BUILD)/$(1)/reports/scan_chains_stitched.txt flow/scripts/chain_check.py

$(BUILD)/$(1)/chain_check.ok: $(BUILD)/$(1)/chain_check.sha256
	@mkdir -p $(BUILD)/$(1)/logs
	$(PYTHON) flow/scripts/chain_check.py --netlist $(BUILD)/$(1)/final.v --top $(1) \
	  --chains $(BUILD)/$(1)/reports/scan_chains.txt \
	  --stitched $(BUILD)/$(1)/reports/scan_chains_stitched.txt 2>&1 | tee $(BUILD)/$(1)/logs/chain_check.log
	grep -q '^chain check: all [0-9]* chains match' $(BUILD)/$(1)/logs/chain_check.log
	touch $$@

.PHONY: $(1).chain-check $(1).chain-check-selftest
$(1).chain-check: $(BUILD)/$(1)/chain_check.ok
$(1).final: $(1).chain-check

# the check must fail where the second and third flops of the first chain trade places in a
# copy of the list
$(1).chain-check-selftest: $(BUILD)/$(1)/chain_check.ok chain-check-stitched-selftest
	awk 'NR == 1 { flop = $$$$6; $$$$6 = $$$$7; $$$$7 = flop } { print }' \
	  $(BUILD)/$(1)/reports/scan_chains.txt > $(BUILD)/$(1)/chain_check_swapped.txt
	! $(PYTHON) flow/scripts/chain_check.py --netlist $(BUILD)/$(1)/final.v --top $(1) \
	  --chains $(BUILD)/$(1)/chain_check_swapped.txt 2>&1 | tee $(BUILD)/$(1)/logs/chain_check_swapped.log
	grep -q ': flop 2 is .* in the netlist where the list has ' $(BUILD)/$(1)/logs/chain_check_swapped.log
endef

$(foreach level,$(LEVELS),$(eval $(call chain_check_rules,$(level))))

# the check must fail where a chain list keeps the netlist but not the stitched lengths
CHAIN_CHECK_CASE = tests/cases/chain_check

.PHONY: chain-check-stitched-selftest
chain-check-stitched-selftest:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/scripts/chain_check.py --netlist $(CHAIN_CHECK_CASE)/two_chains.v --top two_chains \
	  --chains $(CHAIN_CHECK_CASE)/chains.txt --stitched $(CHAIN_CHECK_CASE)/stitched.txt
	! $(PYTHON) flow/scripts/chain_check.py --netlist $(CHAIN_CHECK_CASE)/two_chains.v --top two_chains \
	  --chains $(CHAIN_CHECK_CASE)/chains.txt --stitched $(CHAIN_CHECK_CASE)/stitched_lengths.txt 2>&1 | \
	  tee $(BUILD)/checks/chain_check_stitched.log
	grep -q '^chain check: FAIL scan_in\[0\]: 2 flops where the stitched chain had 3$$' \
	  $(BUILD)/checks/chain_check_stitched.log

# cell models for simulation, from Liberty; clock gates are left out and written per netlist
$(BUILD)/sim/cells.v: $(TT_LIBS)
	@mkdir -p $(BUILD)/sim
	TMPDIR=/tmp yosys -q -p "$(foreach library,$(TT_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(library);) \
	  write_verilog -noattr $@.tmp.v"
	mv $@.tmp.v $@

# equivalence of the placed netlist with its spares and the RTL, scan held off and scan
# outputs removed
define equiv_rules
$(BUILD)/$(1)/equiv.sha256: FORCE $(BUILD)/$(1)/spares.v $(BUILD)/$(1)/synth.v
	@$(stage_hash) $$@ $(BUILD)/$(1)/spares.v $(RTL_FILES) $$($(1)_RTL) $(EQUIV_SCRIPT) \
	  flow/scripts/remove_ports.py --value "tool=$$(shell $(EQUIV_VERSION))"

$(BUILD)/$(1)/equiv.ok: $(BUILD)/$(1)/equiv.sha256
	@mkdir -p $(BUILD)/$(1)/logs
	THREADS=$(THREADS) PYTHON=$(PYTHON) EQUIV_TOP=$(1) EQUIV_DIR=$(BUILD)/$(1)/equiv \
	EQUIV_NETLIST=$(BUILD)/$(1)/spares.v EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
	EQUIV_LIBERTY="$(SS_LIBS) $(call macro_libs,$(1),slow)" EQUIV_BLACKBOXES="$($(1)_BLOCKS)" \
	EQUIV_SOURCES="rtl/rl_pkg.sv $$($(1)_RTL)" EQUIV_RTL_DIR=rtl EQUIV_CLOCKS="$(CLOCKS_$(1))" \
	EQUIV_REMOVE_PORTS="$(SCAN_OUTPUTS)" EQUIV_HELD="scan_en=0" \
	bash $(EQUIV_SCRIPT) 2>&1 | tee $(BUILD)/$(1)/logs/equiv.log
	touch $$@

.PHONY: $(1).equiv
$(1).equiv: $(BUILD)/$(1)/equiv.ok
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# CI: the bank through global placement with its checks, then its netlist against the RTL
.PHONY: flow-ci flow-ci-equiv
flow-ci: lookup_bank.check
flow-ci-equiv: lookup_bank.equiv

flow-versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# an include leaves the including Makefile's default goal as it was
.DEFAULT_GOAL := $(flow_default_goal)
