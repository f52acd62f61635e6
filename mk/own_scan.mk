PYTHON ?= python3
SCAN_OUT = build/own-scan
SCAN_JOBS ?= 2
SCAN_BUILD_TIMEOUT ?= 1800

# unless one is named, the level's newest netlist or database from the flow, because a stage that
# runs again leaves the later stages' files stale
scan_newest = $(or $(firstword $(shell ls -t $(1) 2>/dev/null)),$(lastword $(1)))
scan_stages = $(addprefix $(call results,$(1))/,$(2))
CALLER_SCAN_NETLIST ?= $(call scan_newest,$(call scan_stages,caller,6_final.v 4_cts.odb 3_place.odb))
EUPHONIUM_SCAN_NETLIST ?= $(call scan_newest,$(call scan_stages,euphonium,6_final.v 4_cts.odb 3_place.odb))
SCAN_CASE_DATABASE ?= $(call scan_newest,$(call scan_stages,caller,6_final.odb 4_cts.odb 3_place.odb))

scan_run = $(PYTHON) scripts/scan_shift/run.py --jobs $(SCAN_JOBS) --build-timeout $(SCAN_BUILD_TIMEOUT)

.PHONY: scan-shift caller-scan-shift euphonium-scan-shift scan-shift-case scan-shift-crash-case

caller-scan-shift:
	$(scan_run) caller --netlist $(CALLER_SCAN_NETLIST) --out $(SCAN_OUT)/caller

euphonium-scan-shift:
	$(scan_run) euphonium --netlist $(EUPHONIUM_SCAN_NETLIST) --partition $(CALLER_SCAN_NETLIST) \
	  --out $(SCAN_OUT)/euphonium

scan-shift: caller-scan-shift euphonium-scan-shift

# faults that the case plants, as the check must report them, and the chains that it leaves whole
scan_case_lines = "^caller chain 1 broken: net .* has 2 chain loads" \
  "^caller chain 1: FAIL, scan_out\[1\] is scan_in\[1\] [0-9]+ cycles later" \
  "^caller chain 2: FAIL, [0-9]+ of [0-9]+ bits differ" \
  "^caller chain 0: PASS" \
  "^caller chain 3: PASS" \
  "^scan-shift: FAIL caller"

scan-shift-case:
	@mkdir -p $(SCAN_OUT)/case
	@if $(scan_run) caller --netlist $(SCAN_CASE_DATABASE) --case tests/cases/scan_shift_broken_chain.tcl \
	  --out $(SCAN_OUT)/case >$(SCAN_OUT)/case/check.log 2>&1; then \
	  cat $(SCAN_OUT)/case/check.log; echo "scan-shift-case: the check passed a broken chain"; exit 1; fi
	@grep -E "^(caller chain|case:|scan-shift)" $(SCAN_OUT)/case/check.log
	@for line in $(scan_case_lines); do \
	  grep -q -E -- "$$line" $(SCAN_OUT)/case/check.log || { echo "scan-shift-case: no line $$line"; exit 1; }; done
	@echo "the scan shift check fails on both broken chains, and on no other, as it must"

# a compiler that dies on its first call: the check must build again with one job, say so, and
# give its verdict on the partition's netlist
scan-shift-crash-case:
	@mkdir -p $(SCAN_OUT)/crash
	@rm -f $(SCAN_OUT)/crash/first-call
	@PATH=$(abspath tests/cases/crashing_compiler):$$PATH SCAN_CRASH_FLAG=$(abspath $(SCAN_OUT)/crash/first-call) \
	  $(scan_run) caller --netlist $(CALLER_SCAN_NETLIST) --out $(SCAN_OUT)/crash >$(SCAN_OUT)/crash/check.log 2>&1 || \
	  { cat $(SCAN_OUT)/crash/check.log; echo "scan-shift-crash-case: no verdict after the crash"; exit 1; }
	@grep -E "^(verilator build|scan-shift)" $(SCAN_OUT)/crash/check.log
	@grep -q "^verilator build: the compiler crashed after .*Bus error.*built again with one job" $(SCAN_OUT)/crash/check.log || \
	  { echo "scan-shift-crash-case: the crash was not seen"; exit 1; }
	@echo "the scan shift check builds again after a compiler crash, as it must"
