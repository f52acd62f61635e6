# layout checks that sign-off does not make: Vt mix, utilization and channels, spares, chains

LAYOUT_CHECKS = vt utilization spares chains
LAYOUT_CORES ?= 2
LAYOUT_TIMEOUT ?= 1800

# a database named on the command line is checked as it is, and the level is not built
CALLER_LAYOUT_ODB ?=
EUPHONIUM_LAYOUT_ODB ?=
caller_layout_odb = $(CALLER_LAYOUT_ODB)
euphonium_layout_odb = $(EUPHONIUM_LAYOUT_ODB)
layout_odb = $(or $($(1)_layout_odb),$(call results,$(1))/3_place.odb)
layout_needs = $(if $($(1)_layout_odb),,$(1)-place)
layout_logs = build/own-layout/$(1)/logs/asap7/$(1)/base

# $(call layout_run,LEVEL,CHECK,LOG STEM,CASE): one check in a session of its own
layout_run = timeout $(LAYOUT_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/own-layout/$(1) DESIGN_LIST=$($(1)_list) \
	NUM_CORES=$(LAYOUT_CORES) RUN_SCRIPT=scripts/check_$(2).tcl RUN_LOG_NAME_STEM=$(3) \
	LAYOUT_ODB=$(call layout_odb,$(1)) LAYOUT_CASE=$(4) run

# every check runs, and the target fails after the last one if any failed
define layout_level
.PHONY: $(1)-check-layout
$(1)-check-layout: $(call layout_needs,$(1))
	@test -f $(call layout_odb,$(1)) || { echo "no database $(call layout_odb,$(1))"; exit 1; }
	@failed=""; for check in $(LAYOUT_CHECKS); do \
	  $(call layout_run,$(1),$$$$check,check_$$$$check,) >/dev/null || failed="$$$$failed $$$$check"; \
	  grep -E "^(PASS|FAIL|info|check_|Error)" $(call layout_logs,$(1))/check_$$$$check.log; \
	done; \
	test -z "$$$$failed" || { echo "$(1) layout checks failed:$$$$failed"; exit 1; }
endef

$(eval $(call layout_level,caller))
$(eval $(call layout_level,euphonium))

# faults planted by each case, as the check must report them
layout_slvt_faults = "^FAIL  SLVT .* 100\.0% of cells"
layout_empty_core_faults = "^FAIL  utilization [0-4][0-9]\.[0-9]%"
layout_spares_faults = "^FAIL  spare area .* [01]\.[0-9]+% of" \
  "^FAIL  [0-9]+ cells farther than 20 um from a spare group. worst [0-9]{3}\." \
  "^FAIL  .*spare_0_flop0 by .* \(ICG" \
  "^FAIL  .*spare_1_flop1 SI undriven"
layout_chains_faults = "^FAIL  5 scan_in and 4 scan_out ports" \
  "^FAIL  chain 0 from scan_in\[0\] broken: net .* has 0 chain loads" \
  "^FAIL  chain 1 from scan_in\[1\] broken: net .* has 2 chain loads" \
  "^FAIL  chain 3 ends on .*u_reset/stage[^0-9]*0[^0-9]" \
  "^FAIL  [0-9]+ scan flops. [1-9][0-9]* in no chain"
layout_top_chains_faults = "^FAIL  chain 1 from scan_in\[1\] broken: net .* after u_caller3/scan_out\[1\] has 0 chain loads" \
  "^FAIL  chain 3 ends on .*u_reset_control/.*stage[^0-9]*0[^0-9]" \
  "^FAIL  [0-9]+ scan flops. [1-9][0-9]* in no chain"
layout_channels_faults = "^FAIL  channel u_caller1 to u_caller2 -5\.00 um" \
  "^FAIL  channel u_caller6 to u_caller7 30\.00 um"

# $(call layout_case,LEVEL,CHECK,CASE): the check must fail on tests/cases/CASE.tcl and print
# every fault planted there
define layout_case
.PHONY: $(1)-layout-case-$(3)
$(1)-layout-case-$(3): $(call layout_needs,$(1))
	@echo "== check_$(2) on $(3)"
	@if $(call layout_run,$(1),$(2),case_$(3),tests/cases/$(3).tcl) >/dev/null; then \
	  echo "check_$(2) passed $(3)"; exit 1; fi
	@grep -E "^(FAIL|Error)" $(call layout_logs,$(1))/case_$(3).log || true
	@for fault in $$($(3)_faults); do \
	  grep -q -E -- "$$$$fault" $(call layout_logs,$(1))/case_$(3).log || { echo "check_$(2) missed: $$$$fault"; exit 1; }; \
	done
endef

$(eval $(call layout_case,caller,vt,layout_slvt))
$(eval $(call layout_case,caller,utilization,layout_empty_core))
$(eval $(call layout_case,caller,spares,layout_spares))
$(eval $(call layout_case,caller,chains,layout_chains))
$(eval $(call layout_case,euphonium,utilization,layout_channels))
$(eval $(call layout_case,euphonium,chains,layout_top_chains))

# the top's floorplan check (scripts/check_floorplan.tcl), on the same database as the layout
# checks: the routed top in the project's checks. its faulty case turns a partition, and moves
# scan_in and an AXI pin out of their channels.
euphonium_floorplan = $(call orfs,euphonium) RUN_SCRIPT=scripts/check_floorplan.tcl \
	CHECK_FLOORPLAN_ODB=$(call layout_odb,euphonium)
euphonium_floorplan_faults = "^FAIL  u_caller5 is R0 in the north row" \
	"^FAIL  AXI, scan and reset pins between u_caller1 and u_caller2 s_axi_awvalid$$" \
	"^FAIL  scan_in between u_caller0 and u_caller1 scan_in\[2\]$$"

.PHONY: euphonium-check-floorplan euphonium-floorplan-case
euphonium-check-floorplan: $(call layout_needs,euphonium)
	@$(euphonium_floorplan) RUN_LOG_NAME_STEM=check_floorplan run >/dev/null || \
	  { grep "^FAIL\|^check_floorplan\|Error" $(call logs,euphonium)/check_floorplan.log; exit 1; }
	@grep "^ok\|^info\|^check_floorplan" $(call logs,euphonium)/check_floorplan.log

euphonium-floorplan-case: $(call layout_needs,euphonium)
	@if $(euphonium_floorplan) RUN_LOG_NAME_STEM=case_floorplan \
	  CHECK_FLOORPLAN_CASE=tests/cases/euphonium_misplaced_floorplan.tcl run >/dev/null; then \
	  echo "check_floorplan passed a faulty top"; exit 1; fi
	@for fault in $(euphonium_floorplan_faults); do \
	  grep -q -- "$$fault" $(call logs,euphonium)/case_floorplan.log || \
	  { grep "^FAIL\|Error" $(call logs,euphonium)/case_floorplan.log; echo "check_floorplan missed: $$fault"; exit 1; }; done
	@grep "^FAIL\|^check_floorplan" $(call logs,euphonium)/case_floorplan.log
	@echo "check_floorplan fails on the faulty top, as it must"

.PHONY: layout-cases caller-layout-cases euphonium-layout-cases
caller_layout_cases = layout_slvt layout_empty_core layout_spares layout_chains
euphonium_layout_cases = layout_channels layout_top_chains

caller-layout-cases: $(addprefix caller-layout-case-,$(caller_layout_cases))
	@echo "every caller layout check fails on its faulty case, as it must"

euphonium-layout-cases: $(addprefix euphonium-layout-case-,$(euphonium_layout_cases))
	@echo "the euphonium channel and chain checks fail on their faulty cases, as they must"

layout-cases: caller-layout-cases euphonium-layout-cases
