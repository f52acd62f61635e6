# layer XOR of the base and stepping GDS of each level

XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_THREADS ?= 2
XOR_DIR = build/xor

XOR_CALLER_BASE ?= build/caller/results/asap7/caller/base/6_final.gds
XOR_CALLER_STEPPING ?= build/stepping/caller/6_final.gds
XOR_EUPHONIUM_BASE ?= build/euphonium/results/asap7/euphonium/base/6_final.gds
XOR_EUPHONIUM_STEPPING ?= build/stepping/euphonium/6_final.gds
xor_base.caller = $(XOR_CALLER_BASE)
xor_stepping.caller = $(XOR_CALLER_STEPPING)
xor_base.euphonium = $(XOR_EUPHONIUM_BASE)
xor_stepping.euphonium = $(XOR_EUPHONIUM_STEPPING)

# $(call gds_xor,BASE,STEPPING,TOP,LOG)
gds_xor = $(XOR_PYTHON) scripts/gds_xor.py --platform $(FLOW_HOME)/platforms/asap7 --threads $(XOR_THREADS) \
	--top $(3) $(1) $(2) > $(4) 2>&1

.PHONY: xor-tools
xor-tools:
	@$(XOR_PYTHON) -c "import klayout.db" || { echo "$(XOR_PYTHON) has no klayout module"; exit 1; }

define stepping_xor
.PHONY: stepping-xor-$(1)
stepping-xor-$(1): xor-tools
	@mkdir -p $(XOR_DIR)/$(1)
	@for gds in $(xor_base.$(1)) $(xor_stepping.$(1)); do \
	  test -f $$$$gds || { echo "stepping-xor-$(1): no GDS $$$$gds"; exit 1; }; done
	@$(call gds_xor,$(xor_base.$(1)),$(xor_stepping.$(1)),$(1),$(XOR_DIR)/$(1)/xor.log); \
	  status=$$$$?; cat $(XOR_DIR)/$(1)/xor.log; exit $$$$status
endef

$(eval $(call stepping_xor,caller))
$(eval $(call stepping_xor,euphonium))

.PHONY: stepping-xor
stepping-xor: stepping-xor-caller stepping-xor-euphonium

# the XOR must fail on a copy of the partition's base GDS with one standard cell moved by a site,
# on the layers of that cell alone and inside its footprint, and on a copy with one SRAM moved
XOR_CASE_BASE ?= $(XOR_CALLER_BASE)
xor_case = $(XOR_DIR)/case

.PHONY: stepping-xor-case
stepping-xor-case: xor-tools
	@test -f $(XOR_CASE_BASE) || { echo "stepping-xor-case: no GDS $(XOR_CASE_BASE)"; exit 1; }
	@mkdir -p $(xor_case)
	@$(XOR_PYTHON) tests/cases/stepping_moved_instance.py $(XOR_CASE_BASE) $(xor_case)/stepping_moved_instance.gds \
	  > $(xor_case)/stepping_moved_instance.txt
	@cat $(xor_case)/stepping_moved_instance.txt
	@if $(call gds_xor,$(XOR_CASE_BASE),$(xor_case)/stepping_moved_instance.gds,caller,$(xor_case)/cell.log); then \
	  echo "the XOR passed a moved standard cell"; exit 1; fi
	@grep "^FAIL\|^gds_xor: [dF]" $(xor_case)/cell.log
	@grep -q "^FAIL  7/0 Gate drawing: .* shapes differ" $(xor_case)/cell.log || \
	  { echo "the XOR missed the moved cell's gates"; exit 1; }
	@! grep "^FAIL" $(xor_case)/cell.log | grep -v "shapes differ" || \
	  { echo "the XOR failed the moved cell for another reason"; exit 1; }
	@footprint=$$(sed -n 's/^footprint //p' $(xor_case)/stepping_moved_instance.txt); \
	  found=$$(sed -n 's/^gds_xor: differences within (\(.*\)) um$$/\1/p' $(xor_case)/cell.log | tr -d ',;'); \
	  echo "$$footprint $$found" | awk 'NF != 8 || $$5 < $$1 - 0.001 || $$6 < $$2 - 0.001 || \
	    $$7 > $$3 + 0.001 || $$8 > $$4 + 0.001 { exit 1 }' || \
	  { echo "the differences ($$found) lie outside the moved cell ($$footprint)"; exit 1; }
	@$(XOR_PYTHON) tests/cases/stepping_moved_instance.py --master 'fakeram*' --sites 20 $(XOR_CASE_BASE) \
	  $(xor_case)/stepping_moved_sram.gds > $(xor_case)/stepping_moved_sram.txt
	@cat $(xor_case)/stepping_moved_sram.txt
	@if $(call gds_xor,$(XOR_CASE_BASE),$(xor_case)/stepping_moved_sram.gds,caller,$(xor_case)/sram.log); then \
	  echo "the XOR passed a moved SRAM"; exit 1; fi
	@grep "^FAIL\|^gds_xor: [dF]" $(xor_case)/sram.log
	@test "$$(grep -c '^FAIL  fakeram.* in the \(base\|stepping\) only$$' $(xor_case)/sram.log)" -eq 2 && \
	  test "$$(grep -c '^FAIL' $(xor_case)/sram.log)" -eq 2 || \
	  { echo "the XOR failed the moved SRAM for another reason"; exit 1; }
	@echo "the XOR fails on both moved instances, as it must"
