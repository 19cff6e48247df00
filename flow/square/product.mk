# The square derivative: the 2:1 block's RTL, clocks, modes and ports, with its own outlines,
# arrangement, pins, port budgets and top floorplan.
export PRODUCT

include tools/product.mk

PNR_RUN = $(PNR_PRODUCT_RUN)
PRODUCT_STAGE_INPUTS = --input flow/scripts/product.tcl --input $(PNR_PRODUCT_SCRIPT)

# the partitions' constraints with the square's port budgets
$(foreach level,lookup_bank search_reorder,$(foreach mode,func shift,\
  $(eval $(level)_SDC_$(mode) = flow/square/constraints/$(level)_$(mode).sdc)))
lookup_bank_SDC = $(lookup_bank_SDC_func)
search_reorder_SDC = $(search_reorder_SDC_func)

# Synthesis reads the 2:1 block's constraints, which hold the same clocks, so both products take
# one netlist. Its constraint reader reads no file outside the constraints' own folder, and the
# square's files source the 2:1 ones.
lookup_bank_SYNTH_SDC = flow/constraints/lookup_bank_func.sdc
search_reorder_SYNTH_SDC = flow/constraints/search_reorder_func.sdc

# Those source the 2:1 block's constraints and their budgets, so every stage hashes them too.
PRODUCT_STAGE_INPUTS += $(foreach file,$(wildcard flow/constraints/*.sdc flow/square/constraints/*.sdc),--input $(file))
FLOORPLAN_route_lookup = flow/square/route_lookup/floorplan.tcl
FLOORPLAN_INPUTS_route_lookup = flow/scripts/top_grid.tcl flow/scripts/released_pins.tcl \
  flow/square/route_lookup/pins.txt
TOP_PIN_FILE = flow/square/route_lookup/pins.txt
FLOORPLAN_search_reorder = flow/square/search_reorder/floorplan.tcl

# the partitions' final DEF and GDS as release 2.3 built them (make released-layouts)
RELEASED_LAYOUTS = runs/release_2_3_square_layouts.sha256

# make targets: the die must be square
TARGETS_OPTIONS = --square

# The square top's feed points are committed (SQUARE_SOURCES, its first line added to the written
# file), so that CI reads the top's sign-off configuration without building the top; the file
# that the floorplan gives must hold the same points.
SQUARE_SOURCES = flow/square/route_lookup/sources.toml

.PHONY: route_lookup.committed-sources
route_lookup.committed-sources: $(BUILD)/route_lookup/power/sources.toml
	tail -n +2 $(SQUARE_SOURCES) | cmp - $< || { echo "power sources: $< differs from $(SQUARE_SOURCES);\
	  write it again with make PRODUCT=square route_lookup.write-sources"; exit 1; }

.PHONY: route_lookup.write-sources
route_lookup.write-sources: $(BUILD)/route_lookup/power/sources.toml
	{ echo "# written by make PRODUCT=square route_lookup.write-sources (flow/scripts/power_sources.py)"; \
	  cat $<; } > $(SQUARE_SOURCES)

route_lookup.final: route_lookup.committed-sources

# the records of the square's layouts that its hand-off manifests name
HANDOFF_RECORDS_base = runs/signoff.csv runs/r28_release_2_3.rst runs/r31_release_2_4.rst
HANDOFF_RECORDS_eco = eco flow/eco.mk flow/scripts/eco_dump.tcl flow/scripts/eco_patch.py \
  flow/scripts/eco.tcl $(BUILD)/lookup_bank_eco/reports/equiv_result.txt runs/signoff.csv \
  runs/r14_metal_eco.rst runs/r28_release_2_3.rst runs/r31_release_2_4.rst
