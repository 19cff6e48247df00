.DEFAULT_GOAL := help
JOBS ?= 4

include flow/flow.mk
include flow/eco.mk
-include model/model.mk
include formal/formal.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk

SIGNOFF = signoff run

.PHONY: help ci signoff bench early floorplan-selftest route_lookup.floorplan-check route_lookup.final-check

help:
	@echo "make ci                  the checks that run on every landing"
	@echo "make signoff             both products to GDS, sign-off and the own checks (RELEASE=1: release bars)"
	@echo "make bench               the testbench on the RTL, every run"
	@echo "make early               early sign-off of every placed level"
	@echo "make model               the protocol models (outside CI)"
	@echo "make formal              the result-buffer bound by k-induction (formal-selftest: its failing case)"
	@echo "make node-write-timing   node writes among lookups, timed at the top's ports (-selftest: its failing case)"
	@echo "make handoff             the views for chip integration, each revision and level"
	@echo "make LEVEL.STAGE         a level through a stage (see flow/README.rst)"

# the 2:1 block's checks and the square's beside them, each with its log in build/logs
ci:
	python3 scripts/run_checks.py ci ci-square --side-by-side --jobs $(JOBS)

# every level of both products from RTL to GDS, the sign-off command on each, and the project's
# own checks; the two products build side by side, each with its log in build/logs
signoff:
	python3 scripts/run_checks.py signoff signoff-square --side-by-side --jobs $(JOBS) $(if $(RELEASE),--release)
	python3 scripts/run_checks.py products --jobs $(JOBS)

bench: route_lookup.power-sources
	$(SIGNOFF) signoff/route_lookup.toml --only design,bench -j $(JOBS) --out build/signoff/bench_route_lookup

early: lookup_bank.place search_reorder.place route_lookup.place
	$(SIGNOFF) signoff/lookup_bank.toml --early build/lookup_bank/place.def -j $(JOBS)
	$(SIGNOFF) signoff/search_reorder.toml --early build/search_reorder/place.def -j $(JOBS)
	$(SIGNOFF) signoff/route_lookup.toml --early build/route_lookup/place.def -j $(JOBS)

# the floorplan check must reject its failing case
floorplan-selftest:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --level lookup_bank \
	  --def tests/cases/check_floorplan/bad_bank.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef \
	  --settings flow/setup.tcl flow/lookup_bank/setup.tcl | tee $(BUILD)/floorplan_selftest.log
	grep -q '^7 failed' $(BUILD)/floorplan_selftest.log
	! python3 scripts/check_floorplan.py --level search_reorder \
	  --def tests/cases/check_floorplan/bad_search.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeregfile_64x64.lef \
	  --settings flow/setup.tcl flow/search_reorder/setup.tcl | tee $(BUILD)/floorplan_search_selftest.log
	grep -q '^FAIL pin bank2_result0_valid at 147.660 um lies outside' $(BUILD)/floorplan_search_selftest.log
	grep -q '^7 failed' $(BUILD)/floorplan_search_selftest.log

# the top's own floorplan and settings; its stage check waits for stitched partition chains
route_lookup.floorplan-check: route_lookup.place
	python3 scripts/check_floorplan.py --level route_lookup --def $(BUILD)/route_lookup/place.def \
	  --stage place --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,route_lookup) \
	  --settings flow/setup.tcl flow/route_lookup/setup.tcl $(call product_settings,route_lookup)

# the routed top against its floorplan, layer and chain targets
route_lookup.final-check: $(BUILD)/route_lookup/final.def
	python3 scripts/check_floorplan.py --level route_lookup --def $< --stage route \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,route_lookup) \
	  --settings flow/setup.tcl flow/route_lookup/setup.tcl $(call product_settings,route_lookup)
