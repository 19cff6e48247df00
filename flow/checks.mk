# the project's own checks of the targets that sign-off does not judge; included after
# flow/flow.mk, whose kit views and levels they use

CHECKS_BUILD = $(BUILD)/checks
TARGET_LEFS = $(TECH_LEF) $(CELL_LEFS) \
  $(foreach level,$(PARTITIONS),$(foreach macro,$($(level)_MACROS),$(LEF_DIR)/$(macro).lef))

.PHONY: targets xcheck check-selftests targets-selftest xcheck-selftest cell-causes cell-causes-selftest \
  repeater-table repeater-table-selftest hold-buffers hold-buffers-selftest power-window \
  power-window-selftest register-groups hold-classes spare-list-selftest clock-polarity \
  clock-polarity-selftest released-layouts released-layouts-selftest node-write-timing \
  node-write-timing-selftest

# utilization, channels and Vt mix of the final layouts, and the IR drop of each level as its
# sign-off run reports it, so this runs after sign-off
targets:
	$(PYTHON) scripts/check_targets.py --all --build $(BUILD) --lef $(TARGET_LEFS) $(TARGETS_OPTIONS)

# placed cells of each level by the step that added them, from the routed DEF or from
# CELL_CAUSES_STAGE (place, scan, cts, groute)
CELL_CAUSES_STAGE ?= final

cell-causes:
	@mkdir -p $(CHECKS_BUILD)
	$(foreach level,$(LEVELS),$(PYTHON) flow/scripts/cell_causes.py \
	  --def $(BUILD)/$(level)/$(CELL_CAUSES_STAGE).def --netlist $(BUILD)/$(level)/synth.v \
	  --settings flow/setup.tcl flow/$(level)/setup.tcl $(call product_settings,$(level)) --scan-ports $(SCAN_OUTPUTS) | \
	  tee $(CHECKS_BUILD)/cell_causes_$(level)_$(CELL_CAUSES_STAGE).txt;)

# the count must fail on a routed DEF cut short inside its COMPONENTS section
cell-causes-selftest: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(CHECKS_BUILD)
	head -n 20000 $< > $(CHECKS_BUILD)/cut_components.def
	! $(PYTHON) flow/scripts/cell_causes.py --def $(CHECKS_BUILD)/cut_components.def \
	  --netlist $(BUILD)/$(TOP)/synth.v --settings flow/setup.tcl flow/$(TOP)/setup.tcl $(call product_settings,$(TOP)) | \
	  tee $(CHECKS_BUILD)/cell_causes_selftest.log
	grep -q '^cell causes: FAIL, COMPONENTS declares' $(CHECKS_BUILD)/cell_causes_selftest.log

TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP))

# repair and port buffers of the top by the bus that they serve, from the placement (lengths
# as half perimeters) and from the routed wires
REPEATER_STAGES ?= place final

repeater-table:
	@mkdir -p $(CHECKS_BUILD)
	$(foreach stage,$(REPEATER_STAGES),$(PYTHON) flow/scripts/repeater_table.py \
	  --def $(BUILD)/$(TOP)/$(stage).def --lef $(TOP_LEFS) | \
	  tee $(CHECKS_BUILD)/repeater_table_$(stage).txt;)

# the table must fail on a routed DEF cut short inside its NETS section and on a net with a
# key that it does not know
repeater-table-selftest: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(CHECKS_BUILD)
	awk '/^NETS / {start = NR} !start || NR < start + 20000' $< > $(CHECKS_BUILD)/cut_nets.def
	! $(PYTHON) flow/scripts/repeater_table.py --def $(CHECKS_BUILD)/cut_nets.def --lef $(TOP_LEFS) | \
	  tee $(CHECKS_BUILD)/repeater_table_selftest.log
	grep -q '^repeater table: FAIL, .*file ends inside NETS' $(CHECKS_BUILD)/repeater_table_selftest.log
	awk '/^NETS / {inside = 1} inside && !done && sub(/\+ USE SIGNAL/, "+ USAGE SIGNAL") {done = 1} {print}' \
	  $< > $(CHECKS_BUILD)/bad_key.def
	! $(PYTHON) flow/scripts/repeater_table.py --def $(CHECKS_BUILD)/bad_key.def --lef $(TOP_LEFS) | \
	  tee $(CHECKS_BUILD)/repeater_table_selftest.log
	grep -q '^repeater table: FAIL, .*unread NETS statement (unknown key USAGE)' \
	  $(CHECKS_BUILD)/repeater_table_selftest.log

# hold buffers of each routed level by the loads that they delay, one column a level, and the
# top's ahead of a scan input against the release's limit
HOLD_SI_LIMIT ?= 300
HOLD_LEFS = $(TARGET_LEFS) $(call macro_lefs,$(TOP))
hold_defs = $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)/final.def)

hold-buffers:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) flow/scripts/hold_buffers.py --def $(hold_defs) --lef $(HOLD_LEFS) \
	  --si-limit $(TOP)=$(HOLD_SI_LIMIT) | tee $(CHECKS_BUILD)/hold_buffers.txt

# the count must fail on a routed DEF with its hold buffers renamed and on one cut short
# inside its COMPONENTS section
hold-buffers-selftest: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(CHECKS_BUILD)
	sed -E 's/\<hold([0-9]+)\>/delay\1/g' $< > $(CHECKS_BUILD)/renamed_holds.def
	! $(PYTHON) flow/scripts/hold_buffers.py --def $(TOP)=$(CHECKS_BUILD)/renamed_holds.def --lef $(HOLD_LEFS) | \
	  tee $(CHECKS_BUILD)/hold_buffers_selftest.log
	grep -q '^hold buffers: FAIL, .* holds no cell named hold<N>' $(CHECKS_BUILD)/hold_buffers_selftest.log
	head -n 20000 $< > $(CHECKS_BUILD)/hold_cut_components.def
	! $(PYTHON) flow/scripts/hold_buffers.py --def $(TOP)=$(CHECKS_BUILD)/hold_cut_components.def --lef $(HOLD_LEFS) | \
	  tee $(CHECKS_BUILD)/hold_buffers_selftest.log
	grep -q '^hold buffers: FAIL, .*file ends inside COMPONENTS' $(CHECKS_BUILD)/hold_buffers_selftest.log

# the workload's key window, traced on the RTL at the design's period, against the power settings
# of every level and the time base of their sign-off runs (CI names the test reports instead)
WINDOW_BUILD = $(CHECKS_BUILD)/power_window
WINDOW_CONFIGS = $(foreach config,$(LEVELS) lookup_bank_eco route_lookup_eco,$(call level_config,$(config)))
POWER_WINDOW_REPORTS ?= $(foreach config,$(LEVELS) lookup_bank_eco route_lookup_eco,\
  $(BUILD)/signoff/$(config)/report.json)
design_value = $(shell $(PYTHON) -c 'import json; design = json.load(open("designs/route_lookup.json")); print($(1))')
WORKLOAD_PLUSARGS = $(call design_value,next(run for run in design["bench"]["plusargs"] if "test=workload" in run))
CORE_PERIOD_NS = $(call design_value,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"))

$(WINDOW_BUILD)/workload.vcd: $(RTL_FILES) $(wildcard tb/*.sv) designs/route_lookup.json tools/tools.mk
	@mkdir -p $(WINDOW_BUILD)
	bash scripts/run_bench.sh --files > $(WINDOW_BUILD)/sources.f
	$(call SIM_TRACE_RUN,$@.tmp) route_lookup_tb -f $(WINDOW_BUILD)/sources.f $(WORKLOAD_PLUSARGS) \
	  +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(WINDOW_BUILD)/workload.log 2>&1
	mv $@.tmp $@

power-window: $(WINDOW_BUILD)/workload.vcd
	$(PYTHON) scripts/power_window.py --vcd $< --log $(WINDOW_BUILD)/workload.log \
	  --config $(WINDOW_CONFIGS) --report $(POWER_WINDOW_REPORTS) | tee $(WINDOW_BUILD)/window.txt

# the window must fail on a configuration whose window is taken at the constraints' period, pass
# on a windowed sign-off report of release 2.1, and fail on one whose window is shifted by five
# cycles and on one whose run keeps the constraints' clock
WINDOW_CASE = tests/cases/power_window
power_window_case = $(PYTHON) scripts/power_window.py --vcd $< --log $(WINDOW_BUILD)/workload.log

power-window-selftest: $(WINDOW_BUILD)/workload.vcd
	! $(power_window_case) --config $(WINDOW_CASE)/route_lookup_sdc_period.toml | tee $(WINDOW_BUILD)/selftest.log
	grep -q '^power window: FAIL, $(WINDOW_CASE)/route_lookup_sdc_period.toml sets .* cycles off' \
	  $(WINDOW_BUILD)/selftest.log

	$(power_window_case) --config signoff/route_lookup.toml --report $(WINDOW_CASE)/window_report.json | \
	  tee $(WINDOW_BUILD)/selftest.log
	grep -q '^power window: pass, .* 1 sign-off runs on the traced clock' $(WINDOW_BUILD)/selftest.log

	! $(power_window_case) --config signoff/route_lookup.toml --report $(WINDOW_CASE)/shifted_window_report.json | \
	  tee $(WINDOW_BUILD)/selftest.log
	grep -q '^power window: FAIL, $(WINDOW_CASE)/shifted_window_report.json: the netlist run counts power from .*, 5.0 cycles off the window' \
	  $(WINDOW_BUILD)/selftest.log

	! $(power_window_case) --config signoff/route_lookup.toml --report $(WINDOW_CASE)/sdc_clock_report.json | \
	  tee $(WINDOW_BUILD)/selftest.log
	grep -q "^power window: FAIL, $(WINDOW_CASE)/sdc_clock_report.json: the netlist run's clock has 0.9090 ns, the RTL run's 0.9100 ns" \
	  $(WINDOW_BUILD)/selftest.log

# Flops of each level by unit and register, with their power and load duty in the key window of
# the sign-off power runs POWER_RUN_LEVEL, and the clock tree's and hold buffers' power. This is a
# report, which fails only when it cannot be made. The top goes first, because the partitions hold
# no gate of the RTL's gate cell and take the cost of one from the top's.
POWER_RUN ?= window
power_run_dir = $(BUILD)/signoff/$(if $(POWER_RUN),$(POWER_RUN)_)$(1)
GROUPS_BUILD = $(CHECKS_BUILD)/register_groups
GROUP_SCOPE_lookup_bank = route_lookup_tb.dut.u_bank0
GROUP_SCOPE_search_reorder = route_lookup_tb.dut.u_search
GROUP_SCOPE_route_lookup = route_lookup_tb.dut
GROUP_CLOCKS_route_lookup = clk_core clk_fabric
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))
register_groups = $(PYTHON) flow/scripts/register_groups.py --def $(BUILD)/$(1)/final.def \
  --lef $(call level_lefs,$(1)) --instances $(call power_run_dir,$(1))/power/instances.tsv \
  --vcd $(WINDOW_BUILD)/workload.vcd --scope $(GROUP_SCOPE_$(1)) --config signoff/$(1).toml \
  --clocks $(or $(GROUP_CLOCKS_$(1)),clk_core) --tsv $(GROUPS_BUILD)/$(1).tsv

register-groups: $(WINDOW_BUILD)/workload.vcd
	@mkdir -p $(GROUPS_BUILD)
	$(call register_groups,$(TOP)) --gate-out $(GROUPS_BUILD)/gate_uw.txt | tee $(GROUPS_BUILD)/$(TOP).txt
	$(foreach level,$(PARTITIONS),$(call register_groups,$(level)) \
	  --gate-uw $$(cat $(GROUPS_BUILD)/gate_uw.txt) | tee $(GROUPS_BUILD)/$(level).txt;)

# Hold buffers of each level by the paths that they pad, from the worst hold path through each at
# FF with the scan enable released, and their power in the runs POWER_RUN_LEVEL. This is a report
# too, and fails only on a buffer that lies on no timed path or lacks a figure.
HOLD_BUILD = $(CHECKS_BUILD)/hold_classes

hold-classes:
	@mkdir -p $(HOLD_BUILD)
	$(foreach level,$(LEVELS),$($(level)_PNR_ENV) LIBERTY="$(FF_LIBS) $(call macro_libs,$(level),fast)" \
	  OUT=$(HOLD_BUILD)/$(level)_paths.txt $(PNR_RUN) flow/scripts/hold_paths.tcl > $(HOLD_BUILD)/$(level).log 2>&1 || \
	  { tail -20 $(HOLD_BUILD)/$(level).log; exit 1; }; \
	  $(PYTHON) flow/scripts/hold_classes.py --paths $(HOLD_BUILD)/$(level)_paths.txt \
	  --def $(BUILD)/$(level)/final.def --lef $(call level_lefs,$(level)) \
	  --instances $(call power_run_dir,$(level))/power/instances.tsv --tsv $(HOLD_BUILD)/$(level).tsv \
	  --block-latency $(foreach block,$($(level)_BLOCKS),$(BUILD)/$(level)/blocks/$(block)_fast.latency) | \
	  tee $(HOLD_BUILD)/$(level).txt;)

# the spare list must refuse a bank whose spare flop is clocked behind a clock gate
SPARE_LIST_CASE = tests/cases/spare_list/gated_spare_flop.def

spare-list-selftest:
	@mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/gated_spares.txt
	! $(PYTHON) flow/scripts/spare_list.py --def $(SPARE_LIST_CASE) --lef $(CELL_LEFS) \
	  --settings flow/setup.tcl flow/lookup_bank/setup.tcl --out $(CHECKS_BUILD)/gated_spares.txt 2>&1 | \
	  tee $(CHECKS_BUILD)/spare_list_selftest.log
	grep -q '^spare_list: spare_c00_sdfhx1_0 is clocked from u_queue0.u_gate.u_cell (ICGx1_ASAP7_75t_L), not from the port clk_core' \
	  $(CHECKS_BUILD)/spare_list_selftest.log
	test ! -e $(CHECKS_BUILD)/gated_spares.txt

# Clock pins of every clock gate, register, macro and partition, traced back to the clock ports on
# the synthesized and routed netlists of both revisions. The ECO top is not synthesized again and
# has a routed netlist alone.
POLARITY_BUILD = $(CHECKS_BUILD)/clock_polarity
POLARITY_NETLISTS = $(foreach level,$(LEVELS) $(ECO),$(level)/synth $(level)/final) $(ECO_TOP)/final
POLARITY_MACRO_CLOCKS = fakeram_256x64/clk fakeregfile_64x64/rclk fakeregfile_64x64/wclk \
  $(foreach block,$(PARTITIONS),$(block)/clk_core)
polarity_level = $(patsubst %_eco,%,$(firstword $(subst /, ,$(1))))
clock_polarity = $(PYTHON) flow/scripts/clock_polarity.py --netlist $(2) --top $(1) --clocks $(CLOCKS_$(1)) \
  --lef $(CELL_LEFS) $(call macro_lefs,$(1)) --macro-clocks $(POLARITY_MACRO_CLOCKS)

clock-polarity:
	@mkdir -p $(POLARITY_BUILD)
	status=0; $(foreach netlist,$(POLARITY_NETLISTS),\
	  $(call clock_polarity,$(call polarity_level,$(netlist)),$(BUILD)/$(netlist).v) | \
	  tee $(POLARITY_BUILD)/$(subst /,_,$(netlist)).txt || status=1;) exit $$status

# The check must fail on the bank synthesized with the clock of one entry gate of u_queue0
# inverted, and on the search partition synthesized with the clock of the high half of one shadow
# boundary inverted, each on that one clock gate alone.
POLARITY_MUTANT = $(POLARITY_BUILD)/mutant
POLARITY_CASES = tests/cases/clock_polarity
POLARITY_PATCH_lookup_bank = $(POLARITY_CASES)/queue0_entry2_clock_inverted.patch
POLARITY_PATCH_search_reorder = $(POLARITY_CASES)/boundary5_high_clock_inverted.patch
POLARITY_GATE_lookup_bank = u_queue0\.g_entry\[2\]\.u_gate\.u_cell
POLARITY_GATE_search_reorder = u_boundaries\.shadow_boundary\[5\]\.u_high_gate\.u_cell

# a copy of the RTL with the level's patch, synthesized by the level's own rule
define polarity_mutant
rm -rf $(POLARITY_MUTANT)/src_$(1)
mkdir -p $(POLARITY_MUTANT)/src_$(1)
cp -r rtl $(POLARITY_MUTANT)/src_$(1)/
patch -s -p1 --no-backup-if-mismatch -d $(POLARITY_MUTANT)/src_$(1) < $(POLARITY_PATCH_$(1))
$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(1).synth BUILD=$(POLARITY_MUTANT) \
  $(1)_RTL_DIR=$(POLARITY_MUTANT)/src_$(1)/rtl
! $(call clock_polarity,$(1),$(POLARITY_MUTANT)/$(1)/synth.v) | tee $(POLARITY_BUILD)/selftest_$(1).log
grep -q '^clock polarity: FAIL $(POLARITY_GATE_$(1))/CLK (ICGx1_ASAP7_75t_L): clock inverted' \
  $(POLARITY_BUILD)/selftest_$(1).log
test $$(grep -c '^clock polarity: FAIL .*/CLK (ICG' $(POLARITY_BUILD)/selftest_$(1).log) -eq 1
endef

clock-polarity-selftest:
	$(call polarity_mutant,lookup_bank)
	$(call polarity_mutant,search_reorder)

# final DEF and GDS of both partitions of both revisions, byte for byte as the release that last
# changed them built them: release 2.2 for the 2:1 block (a product names its own list)
RELEASED_LAYOUTS ?= runs/release_2_2_layouts.sha256
released_layouts = $(PYTHON) flow/scripts/released_layouts.py --list $(RELEASED_LAYOUTS) --build $(1)

released-layouts:
	$(call released_layouts,$(BUILD))

# The check must fail on a copy of the build whose bank DEF has one cell changed from PLACED to
# FIXED, naming that file alone, and on one that lacks the ECO bank's GDS. The copy links every
# other file.
RELEASED_SELFTEST = $(CHECKS_BUILD)/released_layouts
released_files = $(shell awk '!/^\#/ && NF == 2 { print $$2 }' $(RELEASED_LAYOUTS))

released-layouts-selftest:
	rm -rf $(RELEASED_SELFTEST)
	$(foreach file,$(released_files),mkdir -p $(dir $(RELEASED_SELFTEST)/$(file)); \
	  ln -s $(abspath $(BUILD)/$(file)) $(RELEASED_SELFTEST)/$(file);)
	rm $(RELEASED_SELFTEST)/lookup_bank/final.def
	sed '0,/ + PLACED ( /s// + FIXED ( /' $(BUILD)/lookup_bank/final.def > $(RELEASED_SELFTEST)/lookup_bank/final.def
	test $$(diff $(BUILD)/lookup_bank/final.def $(RELEASED_SELFTEST)/lookup_bank/final.def | grep -c '^>') -eq 1
	! $(call released_layouts,$(RELEASED_SELFTEST)) | tee $(RELEASED_SELFTEST)/changed.log
	grep -q '^released layouts: FAIL lookup_bank/final.def: sha256 [0-9a-f]*, $(RELEASED_LAYOUTS) has ' \
	  $(RELEASED_SELFTEST)/changed.log
	test $$(grep -c '^released layouts: FAIL ' $(RELEASED_SELFTEST)/changed.log) -eq 1
	rm $(RELEASED_SELFTEST)/lookup_bank_eco/final.gds
	! $(call released_layouts,$(RELEASED_SELFTEST)) | tee $(RELEASED_SELFTEST)/missing.log
	grep -q "^released layouts: FAIL lookup_bank_eco/final.gds: can't be read" $(RELEASED_SELFTEST)/missing.log

# four-state run after reset, on the RTL, or with NETLIST=STAGE (synth, place, final) on the
# netlists of that stage; PARTITION_NETLIST takes the partitions from another stage
NETLIST ?=
PARTITION_NETLIST ?= $(NETLIST)
XCHECK_TESTBENCH = tb/reset_xcheck_tb.sv
XCHECK_MODELS = $(wildcard macros/*.v) $(wildcard tb/cells/*.v)
xcheck_rtl = $(1)/rl_pkg.sv $(filter-out $(1)/rl_pkg.sv,$(patsubst rtl/%,$(1)/%,$(RTL_FILES)))

ifeq ($(NETLIST),)
xcheck:
	@mkdir -p $(CHECKS_BUILD)
	$(XCHECK_RUN) $(call xcheck_rtl,rtl) $(XCHECK_MODELS) $(XCHECK_TESTBENCH) 2>&1 | \
	  tee $(CHECKS_BUILD)/xcheck_rtl.log
	grep -q '^reset xcheck: PASS' $(CHECKS_BUILD)/xcheck_rtl.log
else
XCHECK_NETLISTS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(PARTITION_NETLIST).v) \
  $(BUILD)/route_lookup/$(NETLIST).v

# cells from Liberty, so that LVT and SLVT names resolve; the clock gate keeps its own model
xcheck: $(BUILD)/sim/cells.v
	@mkdir -p $(CHECKS_BUILD)
	$(XCHECK_NETLIST_RUN) rtl/rl_pkg.sv $(BUILD)/sim/cells.v $(XCHECK_MODELS) $(XCHECK_NETLISTS) \
	  $(XCHECK_TESTBENCH) 2>&1 | tee $(CHECKS_BUILD)/xcheck_$(NETLIST).log
	grep -q '^reset xcheck: PASS' $(CHECKS_BUILD)/xcheck_$(NETLIST).log
endif

# node writes among lookups, timed at the ports of route_lookup by the bench of
# tb/node_write_timing_tb.sv on the RTL, at the design description's core period: each run must
# end with BENCH PASS and no BENCH FAIL
NODE_TIMING_BUILD = $(CHECKS_BUILD)/node_write_timing
NODE_TIMING_RUNS = gaps full_load
NODE_TIMING_BENCH = tb/route_lookup_tb_if.sv tb/lookup_model_pkg.sv tb/route_lookup_env_pkg.sv \
  tb/node_write_timing_pkg.sv tb/node_write_timing_tb.sv
NODE_TIMING_CASE = tests/cases/node_write_timing/bubble_while_waiting.patch
# $(call node_timing_run,RTL_FOLDER,RUN,LOG)
node_timing_run = $(SIM_RUN) node_write_timing_tb $(call xcheck_rtl,$(1)) $(XCHECK_MODELS) $(NODE_TIMING_BENCH) \
  +test=$(2) +seed=12 +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(3) 2>&1

node-write-timing:
	@mkdir -p $(NODE_TIMING_BUILD)
	for run in $(NODE_TIMING_RUNS); do \
	  log=$(NODE_TIMING_BUILD)/$$run.log; \
	  status=0; $(call node_timing_run,rtl,$$run,$$log) || status=$$?; \
	  grep -E '^(node writes|FIGURE [a-z_]+_(off_latency|lost)|BENCH)' $$log; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "node write timing: FAIL $$run (status $$status, see $$log)"; exit 1; fi; \
	  echo "node write timing: PASS $$run"; \
	done

# the node writer that asks for a bubble in every cycle of a write but the 17th must fail both runs
NODE_TIMING_BAD = $(NODE_TIMING_BUILD)/bubble_while_waiting

node-write-timing-selftest:
	rm -rf $(NODE_TIMING_BAD)
	mkdir -p $(NODE_TIMING_BAD)/rtl
	cp $(RTL_FILES) $(NODE_TIMING_BAD)/rtl/
	patch -s -p2 -d $(NODE_TIMING_BAD)/rtl < $(NODE_TIMING_CASE)
	! $(call node_timing_run,$(NODE_TIMING_BAD)/rtl,gaps,$(NODE_TIMING_BAD)/gaps.log)
	grep -q '^BENCH FAIL' $(NODE_TIMING_BAD)/gaps.log
	grep -E -m 1 'ERROR: bank [0-3], node writes in the gaps: stream 0 key [0-9]+ took [0-9]+ cycles' \
	  $(NODE_TIMING_BAD)/gaps.log
	! $(call node_timing_run,$(NODE_TIMING_BAD)/rtl,full_load,$(NODE_TIMING_BAD)/full_load.log)
	grep -q '^BENCH FAIL' $(NODE_TIMING_BAD)/full_load.log
	grep -E -m 1 'ERROR: bank [0-3] at full load: [0-9]+ node writes cost [0-9]+ admissions, more than one each' \
	  $(NODE_TIMING_BAD)/full_load.log

# each check must fail on its bad input
check-selftests: targets-selftest xcheck-selftest $(TOP).power-sources-selftest cell-causes-selftest \
  repeater-table-selftest hold-buffers-selftest power-window-selftest spare-list-selftest

TARGETS_CASE = tests/cases/check_targets

targets-selftest:
	@mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/check_targets.py --all --build $(TARGETS_CASE)/tree --lef $(TARGET_LEFS) | \
	  tee $(CHECKS_BUILD)/targets_selftest.log
	grep -E ' (PASS|FAIL)$$' $(CHECKS_BUILD)/targets_selftest.log | awk '{print $$1, $$2, $$NF}' | \
	  diff - $(TARGETS_CASE)/expected.txt
	! $(PYTHON) scripts/check_targets.py --level route_lookup --build $(TARGETS_CASE)/tree \
	  --run search_reorder=ir_error --run lookup_bank=absent --lef $(TARGET_LEFS) | \
	  tee $(CHECKS_BUILD)/targets_missing_selftest.log
	grep -E ' (PASS|FAIL)$$' $(CHECKS_BUILD)/targets_missing_selftest.log | awk '{print $$1, $$2, $$NF}' | \
	  diff - $(TARGETS_CASE)/expected_missing.txt

# the RTL with the reset taken off the result valid flop of the output stage
XCHECK_BAD_RTL = $(CHECKS_BUILD)/xcheck_bad_rtl

xcheck-selftest:
	rm -rf $(XCHECK_BAD_RTL)
	mkdir -p $(XCHECK_BAD_RTL)
	cp $(RTL_FILES) $(XCHECK_BAD_RTL)/
	patch -s -p2 -d $(XCHECK_BAD_RTL) < tests/cases/reset_xcheck/result_valid_no_reset.patch
	! $(XCHECK_RUN) $(call xcheck_rtl,$(XCHECK_BAD_RTL)) $(XCHECK_MODELS) $(XCHECK_TESTBENCH) 2>&1 | \
	  tee $(CHECKS_BUILD)/xcheck_selftest.log
	grep -q 'reset xcheck: FAIL' $(CHECKS_BUILD)/xcheck_selftest.log
	grep -q 'unknown control output .* result0_valid result1_valid' $(CHECKS_BUILD)/xcheck_selftest.log
