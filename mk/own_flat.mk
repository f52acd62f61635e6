# flat timing and clock tree of the whole hierarchy in OpenSTA

FLAT_OUT = build/own-flat
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600

# inputs: the routed levels, or with FLAT_FROM=early the partition after its tree and the placed
# top, written from their databases with parasitics estimated from placement
FLAT_FROM ?= final
FLAT_CALLER_ODB ?= $(call results,caller)/4_cts.odb
FLAT_TOP_ODB ?= $(call results,euphonium)/3_place.odb
flat_early = $(FLAT_OUT)/early

ifeq ($(FLAT_FROM),early)
FLAT_CALLER_NETLIST ?= $(flat_early)/caller.v
FLAT_CALLER_SPEF ?= $(flat_early)/caller.spef
FLAT_TOP_NETLIST ?= $(flat_early)/euphonium.v
FLAT_TOP_SPEF ?= $(flat_early)/euphonium.spef
flat_needs = $(flat_early)/caller.done $(flat_early)/euphonium.done
flat_parasitics = estimated
else
FLAT_CALLER_NETLIST ?= $(call results,caller)/6_final.v
FLAT_CALLER_SPEF ?= $(call results,caller)/6_final.spef
FLAT_TOP_NETLIST ?= $(call results,euphonium)/6_final.v
FLAT_TOP_SPEF ?= $(call results,euphonium)/6_final.spef
flat_needs =
flat_parasitics = extracted
endif

# corner libraries as the flow evaluates them for the partition, SRAM views included
flat_vars = $(FLAT_OUT)/vars/objects/asap7/caller/base/vars.sh
flat_lib_list = sed -n "s/^export $(1)=\"\(.*\)\"\$$/\1/p" $(flat_vars) | sed "s|\$${FLOW_HOME}|$(FLOW_HOME)|g"

$(flat_vars): flow/caller/config.mk flow/common/settings.mk $(FLOW_HOME)/platforms/asap7/config.mk
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/caller/config.mk \
	  WORK_HOME=$(FLAT_OUT)/vars DESIGN_LIST=$(caller_list) vars >/dev/null

# netlist and estimated parasitics of each placed level, written again on every run, so that a
# database named on the command line is never mistaken for the one before
flat_odb.caller = $(FLAT_CALLER_ODB)
flat_odb.euphonium = $(FLAT_TOP_ODB)

$(flat_early)/caller.done: $(FLAT_CALLER_ODB)
$(flat_early)/euphonium.done: $(FLAT_TOP_ODB)
$(flat_early)/%.done: scripts/flat_timing/estimate.tcl $(flat_vars) FORCE
	@mkdir -p $(@D)
	@echo "== $* netlist and estimated parasitics from $(flat_odb.$*)"
	@FLAT_LIBS="$$($(call flat_lib_list,SLOW_LIB_FILES))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FLAT_ODB=$(flat_odb.$*) FLAT_NETLIST=$(flat_early)/$*.v FLAT_SPEF=$(flat_early)/$*.spef \
	  timeout $(FLAT_TIMEOUT) openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	  scripts/flat_timing/estimate.tcl >$(flat_early)/$*.log 2>&1 || { tail -n 20 $(flat_early)/$*.log; exit 1; }
	@touch $@

# $(call flat_session,SCRIPT,LOG,LIBRARIES,MODE,CHECK,SDC,CASE): one corner and mode in a session
# of its own, which must end on its verdict line
flat_session = libs="$$($(call flat_lib_list,$(3)))"; test -n "$$libs" || { echo "FAIL  no $(3) in $(flat_vars)"; exit 1; }; \
	mkdir -p $(FLAT_OUT)/logs; log=$(FLAT_OUT)/logs/$(2).log; \
	FLAT_LIBS="$$libs" FLAT_PARASITICS=$(flat_parasitics) FLAT_MODE=$(4) FLAT_CHECK=$(5) FLAT_SDC=$(6) FLAT_CASE=$(7) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CALLER_NETLIST=$(FLAT_CALLER_NETLIST) FLAT_CALLER_SPEF=$(FLAT_CALLER_SPEF) \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	  scripts/flat_timing/$(1).tcl >$$log 2>&1; status=$$?; \
	grep -E "^(FIGURE|FAIL|note|info  (clk|aclk|top|u_caller|captured|all clocks)|Error)" $$log; \
	if [ $$status -eq 124 ]; then echo "FAIL  $(2) timed out after $(FLAT_TIMEOUT) s"; status=1; \
	elif [ $$status -eq 0 ] && ! grep -q -E "^(flat_timing|clock_tree): .* (met|within)" $$log; then \
	  echo "FAIL  $(2) ended without its verdict, see $$log"; status=1; \
	elif [ $$status -ne 0 ]; then grep -E "^(flat_timing|clock_tree): " $$log || echo "FAIL  $(2) stopped, see $$log"; fi; \
	test $$status -eq 0

flat_func_sdc = constraints/euphonium_func.sdc
flat_shift_sdc = constraints/euphonium_shift.sdc

.PHONY: flat-timing clock-tree-check flat-cases own-checks

# every corner and mode runs, and the target fails after the last if any failed
flat-timing: $(flat_vars) $(flat_needs)
	@failed=""; \
	for run in "func setup SLOW_LIB_FILES $(flat_func_sdc)" "func hold FAST_LIB_FILES $(flat_func_sdc)" \
	  "shift setup SLOW_LIB_FILES $(flat_shift_sdc)" "shift hold FAST_LIB_FILES $(flat_shift_sdc)"; do \
	  set -- $$run; echo "== flat timing, $$1 mode, $$2"; \
	  ( $(call flat_session,timing,$$1_$$2,$$3,$$1,$$2,$$4,) ) || failed="$$failed $$1_$$2"; \
	done; \
	test -z "$$failed" || { echo "flat timing failed:$$failed"; exit 1; }

clock-tree-check: $(flat_vars) $(flat_needs)
	@echo "== clock insertion and skew, func mode, slow corner"
	@$(call flat_session,clock_tree,clock_tree,SLOW_LIB_FILES,func,,$(flat_func_sdc),)

own-checks: flat-timing clock-tree-check

# each check must fail on its faulty case, for the planted reason
flat-cases: $(flat_vars) $(flat_needs)
	@echo "== flat timing with the clock cut to 700 ps"
	@if ( $(call flat_session,timing,case_tight_clock,SLOW_LIB_FILES,func,setup,tests/cases/flat_tight_clock.sdc,) ); then \
	  echo "flat timing passed the tightened clock"; exit 1; fi
	@grep -q "^info  clock clk period 700 ps" $(FLAT_OUT)/logs/case_tight_clock.log && \
	  grep -q "^FAIL  func setup WNS -" $(FLAT_OUT)/logs/case_tight_clock.log && \
	  grep -q "^info  captured by clk worst setup slack -" $(FLAT_OUT)/logs/case_tight_clock.log || \
	  { echo "flat timing failed, but not on a clk path at 700 ps"; exit 1; }
	@echo "== flat timing with a slew limit of 100 ps on every pin"
	@if ( $(call flat_session,timing,case_tight_slew,SLOW_LIB_FILES,func,setup,$(flat_func_sdc),tests/cases/flat_tight_slew.tcl) ); then \
	  echo "flat timing passed the tightened slew limit"; exit 1; fi
	@grep -q -E "^FAIL  u_caller[0-7] slew: [0-9]+ pins over their limit, .*\(at most 100\.0\)" $(FLAT_OUT)/logs/case_tight_slew.log || \
	  { echo "flat timing failed, but not on slew inside a partition at 100 ps"; exit 1; }
	@echo "== clock check with 200 ps more on the clock input of u_caller5"
	@if ( $(call flat_session,clock_tree,case_clock_delay,SLOW_LIB_FILES,func,,$(flat_func_sdc),tests/cases/flat_clock_delay.tcl) ); then \
	  echo "the clock check passed the delayed partition"; exit 1; fi
	@grep -q -E "^FAIL  skew .* to u_caller5/\S+ \(clk\)" $(FLAT_OUT)/logs/case_clock_delay.log || \
	  { echo "the clock check failed, but not on skew into u_caller5"; exit 1; }
	@echo "the flat checks fail on their faulty cases, as they must"
