flat_default_goal := $(.DEFAULT_GOAL)

# flat timing of the top with its partitions' routed netlists and parasitics, one session for
# each mode and corner, as corners loaded together mix their clock latencies
FLAT_TOP = route_lookup
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_DIR ?= flow/constraints
# The routed top's ports count from the hand-off SDC's reference pin, a register of the top, as at
# top sign-off and at integration. The signed-off SDC would take the register nearest the mean of
# every level, mostly a partition's, whose clock path shares only the trunk with the port flops.
FLAT_HANDOFF_SDC_DIR ?= $(BUILD)/$(FLAT_TOP)/views
FLAT_HANDOFF_SDCS = $(foreach mode,$(FLAT_MODES),$(FLAT_HANDOFF_SDC_DIR)/$(FLAT_TOP)_$(mode).sdc)
FLAT_BLOCK_VIEWS = $(foreach block,$($(FLAT_TOP)_BLOCKS),\
  $(block) $(BUILD)/$(block)/final.v $(BUILD)/$(block)/final.spef)

# the partitions' memories, with a typical view only
FLAT_MEMORIES = $(foreach block,$($(FLAT_TOP)_BLOCKS),$($(block)_MACROS))
FLAT_MEMORY_LIBS = $(foreach memory,$(FLAT_MEMORIES),$(LIB_DIR)/$(memory).lib)
FLAT_LIBERTY_slow = $(SS_LIBS) $(FLAT_MEMORY_LIBS)
FLAT_LIBERTY_fast = $(FF_LIBS) $(FLAT_MEMORY_LIBS)

# setup at SS, hold at SS and FF
FLAT_CHECKS_slow = setup hold
FLAT_CHECKS_fast = hold

# one session: folder, mode, corner, top netlist, top parasitics, estimate (0 or 1), block views,
# folder of the SDCs (FLAT_SDC_DIR if empty)
flat_env = THREADS=$(THREADS) TOP=$(FLAT_TOP) MODE=$(2) CORNER=$(3) FLAT_DIR=$(1) \
  LIBERTY="$(FLAT_LIBERTY_$(3))" CHECKS="$(FLAT_CHECKS_$(3))" TYPICAL_ONLY="$(FLAT_MEMORIES)" \
  TOP_NETLIST=$(4) TOP_SPEF=$(5) TOP_ESTIMATE=$(6) BLOCK_VIEWS="$(7)" \
  SDC=$(or $(8),$(FLAT_SDC_DIR))/$(FLAT_TOP)_$(2).sdc
flat_run = $(call flat_env,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)) \
  $(PNR_RUN) flow/scripts/flat_timing.tcl 2>&1 | tee $(1)/logs/$(2)_$(3).log

# every mode and corner in turn: folder, top netlist, top parasitics, estimate, folder of the SDCs
define flat_sessions
@mkdir -p $(1)/logs
@status=0; \
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
rm -f $(1)/$(mode)_$(corner).txt $(1)/$(mode)_$(corner)_paths.txt; \
$(call flat_run,$(1),$(mode),$(corner),$(2),$(3),$(4),$(FLAT_BLOCK_VIEWS),$(5)) || status=1; \
if grep -E '$(PNR_UNMATCHED)' $(1)/logs/$(mode)_$(corner).log; then \
  echo "flat timing: a constraint of $(mode) matches nothing"; status=1; fi; \
for report in $(1)/$(mode)_$(corner).txt $(1)/$(mode)_$(corner)_paths.txt; do \
  test -s $$report || { echo "flat timing: $$report is missing"; status=1; }; done; )) \
for summary in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(1)/$(mode)_$(corner).txt)); do \
  if test -s $$summary; then grep -H -E '^(fail|result):' $$summary || true; \
    grep -q '^result: pass' $$summary || status=1; fi; done; \
exit $$status
endef

.PHONY: flat flat-estimate flat-selftest

# the routed top, under its hand-off SDCs
flat_routed_top = $(BUILD)/$(FLAT_TOP)/final

flat: $(FLAT_HANDOFF_SDCS)
	$(call flat_sessions,$(FLAT_DIR),$(flat_routed_top).v,$(flat_routed_top).spef,0,$(FLAT_HANDOFF_SDC_DIR))

# The 1.0 GHz part uses the same layouts: flat timing under the hand-off SDCs with clk_core at
# 1,000 ps in function mode, the bounds of one cycle left at 909 ps. This is the project's own
# run for that part, not a sign-off.
FLAT_1000_DIR ?= $(BUILD)/flat_1000
.PHONY: flat-1000
flat-1000: $(FLAT_HANDOFF_SDCS)
	@mkdir -p $(FLAT_1000_DIR)/sdc
	for mode in $(FLAT_MODES); do \
	  sed -E 's/^(create_clock -name clk_core -period) 909 /\1 1000 /' \
	    $(FLAT_HANDOFF_SDC_DIR)/$(FLAT_TOP)_$$mode.sdc > $(FLAT_1000_DIR)/sdc/$(FLAT_TOP)_$$mode.sdc; done
	grep -q '^create_clock -name clk_core -period 1000 ' $(FLAT_1000_DIR)/sdc/$(FLAT_TOP)_func.sdc
	$(call flat_sessions,$(FLAT_1000_DIR),$(flat_routed_top).v,$(flat_routed_top).spef,0,$(FLAT_1000_DIR)/sdc)

# the placed top, with its wires estimated and no clock tree, under the signed-off SDCs, as no
# routed tree has chosen a reference pin yet
# The estimate is made afresh on every call and never through the flow's own rules, so that
# no level is built again from here.
$(FLAT_DIR)/estimate/$(FLAT_TOP).spef: FORCE
	@mkdir -p $(@D)/logs
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOP_DB=$(BUILD)/$(FLAT_TOP)/place.odb \
	  LIBERTY="$(SS_LIBS) $(call macro_libs,$(FLAT_TOP),slow)" TOP_SPEF=$@ \
	  $(PNR_RUN) flow/scripts/flat_estimate.tcl 2>&1 | tee $(@D)/logs/estimate.log

flat_placed_top = $(BUILD)/$(FLAT_TOP)/place.v

flat-estimate: $(FLAT_DIR)/estimate/$(FLAT_TOP).spef
	$(call flat_sessions,$(FLAT_DIR)/estimate,$(flat_placed_top),$<,1)

# The timing must refuse the search partition's parasitics read onto the banks, a bank whose
# port nets lost theirs, a bank that lost every hundredth net inside, and constraints under which
# no clock reaches the registers behind one clock gate.
flat_selftest = $(FLAT_DIR)/selftest
flat_bank_views = lookup_bank $(BUILD)/lookup_bank/final.v $(1) \
  search_reorder $(BUILD)/search_reorder/final.v $(BUILD)/search_reorder/final.spef
flat_drop_nets = awk '/^\*D_NET/ { block = $$0 "\n"; net = 1; port = 0; next } \
  net { block = block $$0 "\n"; if (/^\*P /) port = 1; \
    if (/^\*END/) { net = 0; if (!($(1))) printf "%s", block }; next } \
  { print }' $(BUILD)/lookup_bank/final.spef > $(flat_selftest)/$(2)/lookup_bank.spef
flat_bad_run = ! $(call flat_run,$(flat_selftest)/$(1),func,slow,$(flat_placed_top),$(2),1,$(3))
flat_unclocked = tests/cases/flat_timing/unclocked

flat-selftest: $(FLAT_DIR)/estimate/$(FLAT_TOP).spef
	@mkdir -p $(flat_selftest)/swapped/logs $(flat_selftest)/cut/logs $(flat_selftest)/thin/logs
	$(call flat_bad_run,swapped,$<,$(call flat_bank_views,$(BUILD)/search_reorder/final.spef))
	grep -q "describes 'search_reorder', not lookup_bank" $(flat_selftest)/swapped/logs/func_slow.log
	$(call flat_drop_nets,port,cut)
	$(call flat_bad_run,cut,$<,$(call flat_bank_views,$(flat_selftest)/cut/lookup_bank.spef))
	grep -q 'has no net for [0-9]* ports of lookup_bank' $(flat_selftest)/cut/logs/func_slow.log
	$(call flat_drop_nets,!port && ++inside % 100 == 0,thin)
	$(call flat_bad_run,thin,$<,$(call flat_bank_views,$(flat_selftest)/thin/lookup_bank.spef))
	grep -q '[0-9]* nets have no parasitics' $(flat_selftest)/thin/logs/func_slow.log
	@mkdir -p $(flat_selftest)/unclocked/logs
	! $(call flat_run,$(flat_selftest)/unclocked,func,slow,$(flat_placed_top),$<,1,$(FLAT_BLOCK_VIEWS),$(flat_unclocked))
	grep -q '^fail: [1-9][0-9]* register clock pins have no clock' $(flat_selftest)/unclocked/func_slow.txt

# The pin that the top's port budgets count from, measured on the routed top in four analyses,
# one session a mode and corner: the top alone under the signed-off SDC (as at its sign-off) and
# under its hand-off SDC, and the flat hierarchy under each.
REFERENCE_DIR ?= $(BUILD)/reference
REFERENCE_ANALYSES = top flat flat-handoff handoff
REFERENCE_CORNERS = slow fast

# The table lists every result output and scan input. Of the key inputs it lists the worst of all
# and these four, the two worst at hold of the top with a hold margin of 40 ps and of the top with
# 15 ps, so that the tables of two layouts compare the same ports.
REFERENCE_KEY_PORTS = key1_data[47] key1_data[57] key1_data[61] key0_data[41]

# folder of each analysis's SDCs
reference_sdc_dir_top = $(FLAT_SDC_DIR)
reference_sdc_dir_flat = $(FLAT_SDC_DIR)
reference_sdc_dir_handoff = $(FLAT_HANDOFF_SDC_DIR)
reference_sdc_dir_flat-handoff = $(FLAT_HANDOFF_SDC_DIR)

# the design as each analysis reads it: mode, corner, folder of the SDCs
reference_view_top = VIEW=top $(call handoff_env,base,$(FLAT_TOP),$(FLAT_TOP)) \
  LIBERTY="$(call handoff_liberty,base,$(FLAT_TOP),$(FLAT_TOP),$(2))" \
  SPEF=$(BUILD)/$(FLAT_TOP)/views/$(FLAT_TOP)_$(2).spef SDC=$(3)/$(FLAT_TOP)_$(1).sdc
reference_view_flat = VIEW=flat \
  $(call flat_env,$(REFERENCE_DIR),$(1),$(2),$(flat_routed_top).v,$(flat_routed_top).spef,0,$(FLAT_BLOCK_VIEWS),$(3))
reference_view_handoff = $(reference_view_top)
reference_view_flat-handoff = $(reference_view_flat)

reference_inputs = $(FLAT_HANDOFF_SDCS) $(foreach corner,$(REFERENCE_CORNERS),\
  $(BUILD)/$(FLAT_TOP)/views/$(FLAT_TOP)_$(corner).spef $(call macro_libs,$(FLAT_TOP),$(corner)))

# one session: analysis, mode, corner, folder, folder of the SDCs
reference_run = $(call reference_view_$(1),$(2),$(3),$(5)) TOP=$(FLAT_TOP) BLOCKS="$($(FLAT_TOP)_BLOCKS)" \
  ANALYSIS=$(1) MODE=$(2) CORNER=$(3) SESSION_FILE=$(4)/sessions/$(1)_$(2)_$(3).txt \
  $(PNR_RUN) flow/scripts/reference_table.tcl 2>&1 | tee $(4)/logs/$(1)_$(2)_$(3).log

# the session's file, made afresh on every call: analysis, mode, corner
define reference_session_rule
$(REFERENCE_DIR)/sessions/$(1)_$(2)_$(3).txt: FORCE $(reference_inputs)
	@mkdir -p $(REFERENCE_DIR)/sessions $(REFERENCE_DIR)/logs
	rm -f $$@
	$$(call reference_run,$(1),$(2),$(3),$(REFERENCE_DIR),$$(reference_sdc_dir_$(1)))
	@if grep -E '$$(PNR_UNMATCHED)' $(REFERENCE_DIR)/logs/$(1)_$(2)_$(3).log; then \
	  echo "reference table: a constraint of $(1) $(2) $(3) matches nothing"; rm -f $$@; exit 1; fi
endef

reference_sessions = $(foreach analysis,$(REFERENCE_ANALYSES),$(foreach mode,$(FLAT_MODES),\
  $(foreach corner,$(REFERENCE_CORNERS),$(analysis)_$(mode)_$(corner))))
$(foreach analysis,$(REFERENCE_ANALYSES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(REFERENCE_CORNERS),\
  $(eval $(call reference_session_rule,$(analysis),$(mode),$(corner))))))

# the table of the sessions in a folder: folder, analyses, modes, corners
reference_collect = $(PYTHON) flow/scripts/reference_table.py --sessions $(1)/sessions \
  --analyses $(2) --modes $(3) --corners $(4) --key-ports '$(REFERENCE_KEY_PORTS)'

.PHONY: reference-table reference-table-selftest
# one timing session at a time
.NOTPARALLEL: reference-table

reference-table: $(foreach session,$(reference_sessions),$(REFERENCE_DIR)/sessions/$(session).txt)
	$(call reference_collect,$(REFERENCE_DIR),$(REFERENCE_ANALYSES),$(FLAT_MODES),$(REFERENCE_CORNERS)) \
	  --title "$(abspath $(BUILD))" --out $(REFERENCE_DIR)/reference_table.txt

# The table must refuse a hand-off SDC whose reference pin the top lacks or that names none, and a
# session file that is missing, cut short, has a line that it cannot read or lacks a listed key
# port. Each case is made from one session of the hand-off SDC in function mode at FF.
REFERENCE_SELFTEST = $(REFERENCE_DIR)/selftest
reference_handoff_sdc = $(FLAT_HANDOFF_SDC_DIR)/$(FLAT_TOP)_func.sdc
reference_case_sdc = $(REFERENCE_SELFTEST)/$(1)/$(FLAT_TOP)_func.sdc
reference_case = $(REFERENCE_SELFTEST)/$(1)/sessions/handoff_func_fast.txt
reference_bad_table = ! $(call reference_collect,$(REFERENCE_SELFTEST)/$(1),$(2),func,fast) \
  --out $(REFERENCE_SELFTEST)/$(1)/table.txt 2>&1 | tee $(REFERENCE_SELFTEST)/$(1)/table.log

reference-table-selftest: $(reference_inputs)
	rm -rf $(REFERENCE_SELFTEST)
	for case in good absent unpinned missing short garbled keyless; do \
	  mkdir -p $(REFERENCE_SELFTEST)/$$case/sessions $(REFERENCE_SELFTEST)/$$case/logs; done
	$(call reference_run,handoff,func,fast,$(REFERENCE_SELFTEST)/good,$(FLAT_HANDOFF_SDC_DIR))
	$(call reference_collect,$(REFERENCE_SELFTEST)/good,handoff,func,fast) \
	  --out $(REFERENCE_SELFTEST)/good/table.txt
	sed 's#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {u_absent/CLK}]#' \
	  $(reference_handoff_sdc) > $(call reference_case_sdc,absent)
	grep -q 'u_absent/CLK' $(call reference_case_sdc,absent)
	! $(call reference_run,handoff,func,fast,$(REFERENCE_SELFTEST)/absent,$(REFERENCE_SELFTEST)/absent)
	grep -E -q '$(PNR_UNMATCHED)' $(REFERENCE_SELFTEST)/absent/logs/handoff_func_fast.log
	test ! -e $(call reference_case,absent)
	sed 's# -reference_pin \[get_pins {[^}]*}\]##' $(reference_handoff_sdc) > $(call reference_case_sdc,unpinned)
	! grep -q reference_pin $(call reference_case_sdc,unpinned)
	! $(call reference_run,handoff,func,fast,$(REFERENCE_SELFTEST)/unpinned,$(REFERENCE_SELFTEST)/unpinned)
	grep -q 'reference table: .* follows no reference pin' \
	  $(REFERENCE_SELFTEST)/unpinned/logs/handoff_func_fast.log
	test ! -e $(call reference_case,unpinned)
	cp $(call reference_case,good) $(REFERENCE_SELFTEST)/missing/sessions/
	$(call reference_bad_table,missing,top handoff)
	grep -q 'top_func_fast.txt is missing' $(REFERENCE_SELFTEST)/missing/table.log
	head -n -1 $(call reference_case,good) > $(call reference_case,short)
	$(call reference_bad_table,short,handoff)
	grep -q 'has no end line' $(REFERENCE_SELFTEST)/short/table.log
	awk 'NR == 10 { $$7 = "none" } { print }' $(call reference_case,good) > $(call reference_case,garbled)
	$(call reference_bad_table,garbled,handoff)
	grep -q ":10 can't be read" $(REFERENCE_SELFTEST)/garbled/table.log
	grep -v -F ' $(firstword $(REFERENCE_KEY_PORTS)) ' $(call reference_case,good) > $(call reference_case,keyless)
	$(call reference_bad_table,keyless,handoff)
	grep -q -F '$(firstword $(REFERENCE_KEY_PORTS)) is in no line' $(REFERENCE_SELFTEST)/keyless/table.log
	test ! -e $(REFERENCE_SELFTEST)/garbled/table.txt

.DEFAULT_GOAL := $(flat_default_goal)
