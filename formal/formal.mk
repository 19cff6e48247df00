# proofs and mutant runs behind the survivors of the mutant check

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= build/formal
FORMAL_RTL = rl_pkg bank_admit bank_result_buffer bus_pipeline landing_slots result_arbiter

.PHONY: formal formal-selftest node-writer-mutant

# the result-buffer bound by k-induction, a cover that the buffer fills to one entry below it,
# and the search's tree compare against the >= operator for every key and boundary
formal:
	@mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_DIR) && sby -f -d $(abspath $(FORMAL_BUILD))/proof result_buffer_bound.sby proof | \
	  tee $(abspath $(FORMAL_BUILD))/proof.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/proof.log
	cd $(FORMAL_DIR) && sby -f -d $(abspath $(FORMAL_BUILD))/cover result_buffer_bound.sby cover | \
	  tee $(abspath $(FORMAL_BUILD))/cover.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/cover.log
	cd $(FORMAL_DIR) && sby -f -d $(abspath $(FORMAL_BUILD))/key_compare key_compare.sby | \
	  tee $(abspath $(FORMAL_BUILD))/key_compare.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/key_compare.log

# the bound on a copy whose stream 0 admits two keys past its occupancy limit must fail
FORMAL_BAD = $(FORMAL_BUILD)/occupancy_plus_two

# the key compare whose tree takes the low field of each pair as the more significant must fail
COMPARE_PATCH = tests/cases/key_compare/low_field_first.patch
COMPARE_BAD = $(FORMAL_BUILD)/low_field_first

formal-selftest:
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/rtl $(FORMAL_BAD)/formal
	cp $(FORMAL_RTL:%=rtl/%.sv) $(FORMAL_BAD)/rtl/
	cp $(FORMAL_DIR)/result_buffer_bound.sv $(FORMAL_DIR)/result_buffer_bound.sby $(FORMAL_BAD)/formal/
	mkdir -p $(FORMAL_BAD)/formal/gating
	cp $(FORMAL_DIR)/gating/clock_gate.sv $(FORMAL_BAD)/formal/gating/
	patch -s -p2 -d $(FORMAL_BAD)/rtl < $(FORMAL_DIR)/occupancy_plus_two.patch
	cd $(FORMAL_BAD)/formal && ! sby -f -d ../proof result_buffer_bound.sby proof | \
	  tee $(abspath $(FORMAL_BUILD))/selftest.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/selftest.log
	grep -q 'failed assertion result_buffer_bound.\\stream\[0\].buffer_bound' $(FORMAL_BUILD)/selftest.log
	rm -rf $(COMPARE_BAD)
	mkdir -p $(COMPARE_BAD)/rtl $(COMPARE_BAD)/formal
	cp rtl/rl_pkg.sv $(COMPARE_BAD)/rtl/
	cp $(FORMAL_DIR)/key_compare.sv $(FORMAL_DIR)/key_compare.sby $(COMPARE_BAD)/formal/
	patch -s -p1 -d $(COMPARE_BAD) < $(COMPARE_PATCH)
	cd $(COMPARE_BAD)/formal && ! sby -f -d ../proof key_compare.sby | \
	  tee $(abspath $(FORMAL_BUILD))/key_compare_selftest.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/key_compare_selftest.log
	grep -q 'failed assertion key_compare\.' $(FORMAL_BUILD)/key_compare_selftest.log

# the node writer whose held data follows the bus, through every run of the testbench; each
# run must pass, which shows that no run catches the mutant
MUTANT_PATCH ?= tests/cases/node_writer_mutant/held_data_follows_bus.patch
MUTANT_BUILD = $(FORMAL_BUILD)/node_writer_mutant

node-writer-mutant:
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)/rtl
	cp rtl/*.sv $(MUTANT_BUILD)/rtl/
	patch -s -p2 -d $(MUTANT_BUILD)/rtl < $(MUTANT_PATCH)
	bash scripts/run_bench.sh --files | sed 's|^rtl/|$(MUTANT_BUILD)/rtl/|' > $(MUTANT_BUILD)/sources.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/route_lookup.json"))["bench"]["plusargs"]))' \
	  > $(MUTANT_BUILD)/runs.txt
	test -s $(MUTANT_BUILD)/runs.txt
	run=0; while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(MUTANT_BUILD)/run$$run.log; \
	  if $(SIM_RUN) route_lookup_tb -f $(MUTANT_BUILD)/sources.f $$plusargs < /dev/null > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log; then echo "survives $$plusargs"; \
	  elif grep -q '^BENCH FAIL' $$log; then echo "caught by $$plusargs"; \
	  else echo "no verdict from $$plusargs (see $$log)"; fi; \
	done < $(MUTANT_BUILD)/runs.txt | tee $(MUTANT_BUILD)/summary.txt
	test $$(wc -l < $(MUTANT_BUILD)/summary.txt) -eq $$(wc -l < $(MUTANT_BUILD)/runs.txt)
	! grep -v -q '^survives' $(MUTANT_BUILD)/summary.txt

# clock-gating proofs: every formal/gating/NAME.sby must pass, and every
# tests/cases/gating/NAME.MUTATION.patch, applied to a copy of rtl/, must make proof NAME fail
GATING_DIR = $(FORMAL_DIR)/gating
GATING_BUILD = $(FORMAL_BUILD)/gating
GATING_PROOFS = $(basename $(notdir $(wildcard $(GATING_DIR)/*.sby)))
GATING_CASES = $(basename $(notdir $(wildcard tests/cases/gating/*.patch)))

.PHONY: formal-gating formal-gating-selftest

formal-gating: $(GATING_PROOFS:%=$(GATING_BUILD)/%.pass)

$(GATING_BUILD)/%.pass: $(GATING_DIR)/%.sby $(GATING_DIR)/%.sv $(GATING_DIR)/clock_gate.sv \
    $(wildcard $(GATING_DIR)/frozen/*.sv) $(wildcard rtl/*.sv)
	@mkdir -p $(GATING_BUILD)
	rm -f $@
	cd $(GATING_DIR) && sby -f -d $(abspath $(GATING_BUILD))/$* $*.sby > $(abspath $(GATING_BUILD))/$*.log 2>&1 || true
	tail -3 $(GATING_BUILD)/$*.log
	grep -q 'DONE (PASS, rc=0)' $(GATING_BUILD)/$*.log
	touch $@

formal-gating-selftest: $(GATING_CASES:%=$(GATING_BUILD)/cases/%.fails)

$(GATING_BUILD)/cases/%.fails: tests/cases/gating/%.patch $(wildcard $(GATING_DIR)/*) $(wildcard rtl/*.sv)
	test -n "$(GATING_PROOFS)"
	rm -rf $(GATING_BUILD)/cases/$* $@
	mkdir -p $(GATING_BUILD)/cases/$*/formal
	cp -r rtl $(GATING_BUILD)/cases/$*/
	cp -r $(GATING_DIR) $(GATING_BUILD)/cases/$*/formal/
	patch -s -p1 -d $(GATING_BUILD)/cases/$* < $<
	cd $(GATING_BUILD)/cases/$*/formal/gating && \
	  sby -f -d ../../proof $(firstword $(subst ., ,$*)).sby > ../../proof.log 2>&1 || true
	tail -3 $(GATING_BUILD)/cases/$*/proof.log
	grep -q 'DONE (FAIL, rc=2)' $(GATING_BUILD)/cases/$*/proof.log
	grep -q 'failed assertion' $(GATING_BUILD)/cases/$*/proof.log
	touch $@
