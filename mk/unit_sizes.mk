PYTHON ?= python3
UNIT_SIZES = build/unit-sizes
UNIT_SIZES_CASE = tests/cases/unit_sizes_truncated.txt
CALLER_SYNTH_STAT ?= build/caller/reports/asap7/caller/base/synth_stat.txt
EUPHONIUM_SYNTH_STAT ?= build/euphonium/reports/asap7/euphonium/base/synth_stat.txt

.PHONY: unit-sizes unit-sizes-case

# the tables of doc/floorplan.rst, from each level's synthesis report
unit-sizes:
	@mkdir -p $(UNIT_SIZES)
	@rm -f $(UNIT_SIZES)/caller.rst $(UNIT_SIZES)/euphonium.rst
	$(PYTHON) scripts/unit_sizes.py $(CALLER_SYNTH_STAT) >$(UNIT_SIZES)/caller.rst.new || \
	  { rm -f $(UNIT_SIZES)/caller.rst.new; exit 1; }
	@mv $(UNIT_SIZES)/caller.rst.new $(UNIT_SIZES)/caller.rst
	$(PYTHON) scripts/unit_sizes.py $(EUPHONIUM_SYNTH_STAT) >$(UNIT_SIZES)/euphonium.rst.new || \
	  { rm -f $(UNIT_SIZES)/euphonium.rst.new; exit 1; }
	@mv $(UNIT_SIZES)/euphonium.rst.new $(UNIT_SIZES)/euphonium.rst

unit-sizes-case:
	@mkdir -p $(UNIT_SIZES)
	@if $(PYTHON) scripts/unit_sizes.py $(UNIT_SIZES_CASE) >$(UNIT_SIZES)/case.log 2>&1; then \
	  cat $(UNIT_SIZES)/case.log; echo "unit-sizes-case: a table was written from a truncated report"; exit 1; fi
	@grep -q "unparsed line: 124   36.1" $(UNIT_SIZES)/case.log || { cat $(UNIT_SIZES)/case.log; \
	  echo "unit-sizes-case: the script failed, but not at the cut line"; exit 1; }
	@cat $(UNIT_SIZES)/case.log
	@echo "the unit table fails on the truncated report, as it must"
