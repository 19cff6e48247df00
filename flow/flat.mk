flat_default_goal := $(.DEFAULT_GOAL)

# flat timing of the top with its partitions' routed netlists and parasitics, one session for
# each mode and corner, as corners loaded together mix their clock latencies
FLAT_TOP = route_lookup
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_DIR ?= flow/constraints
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

# one session: folder, mode, corner, top netlist, top parasitics, estimate (0 or 1), block views
flat_run = THREADS=$(THREADS) TOP=$(FLAT_TOP) MODE=$(2) CORNER=$(3) FLAT_DIR=$(1) \
  LIBERTY="$(FLAT_LIBERTY_$(3))" CHECKS="$(FLAT_CHECKS_$(3))" TYPICAL_ONLY="$(FLAT_MEMORIES)" \
  TOP_NETLIST=$(4) TOP_SPEF=$(5) TOP_ESTIMATE=$(6) BLOCK_VIEWS="$(7)" \
  SDC=$(FLAT_SDC_DIR)/$(FLAT_TOP)_$(2).sdc \
  $(PNR_RUN) flow/scripts/flat_timing.tcl 2>&1 | tee $(1)/logs/$(2)_$(3).log

# every mode and corner in turn: folder, top netlist, top parasitics, estimate
define flat_sessions
@mkdir -p $(1)/logs
@status=0; \
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
rm -f $(1)/$(mode)_$(corner).txt $(1)/$(mode)_$(corner)_paths.txt; \
$(call flat_run,$(1),$(mode),$(corner),$(2),$(3),$(4),$(FLAT_BLOCK_VIEWS)) || status=1; \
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

# the routed top
flat:
	$(call flat_sessions,$(FLAT_DIR),$(BUILD)/$(FLAT_TOP)/final.v,$(BUILD)/$(FLAT_TOP)/final.spef,0)

# the placed top, with its wires estimated and no clock tree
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
# port nets lost theirs, and a bank that lost every hundredth net inside.
flat_selftest = $(FLAT_DIR)/selftest
flat_bank_views = lookup_bank $(BUILD)/lookup_bank/final.v $(1) \
  search_reorder $(BUILD)/search_reorder/final.v $(BUILD)/search_reorder/final.spef
flat_drop_nets = awk '/^\*D_NET/ { block = $$0 "\n"; net = 1; port = 0; next } \
  net { block = block $$0 "\n"; if (/^\*P /) port = 1; \
    if (/^\*END/) { net = 0; if (!($(1))) printf "%s", block }; next } \
  { print }' $(BUILD)/lookup_bank/final.spef > $(flat_selftest)/$(2)/lookup_bank.spef
flat_bad_run = ! $(call flat_run,$(flat_selftest)/$(1),func,slow,$(flat_placed_top),$(2),1,$(3))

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

.DEFAULT_GOAL := $(flat_default_goal)
