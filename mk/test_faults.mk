# the bench and model checks must fail on inputs with a planted fault, each for its own reason

FAULT_DIR = build/tests-mut/faults
FAULT_CASES = tests/cases/bench_faults

# a fault run stops at this many seconds, and a time-out counts as a miss
FAULT_SECONDS = 120

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
bench_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['bench']['files']))")
bench_top = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/$(1).json'))['bench']['top'])")

# $(call bench_fault,FAULT,LEVEL,RUN,MESSAGE): build the level's bench on a copy of the RTL with
# the fault's patch applied, and pass only when RUN ends in BENCH FAIL and prints MESSAGE
define bench_fault
.PHONY: bench-fault-$(1)
bench-fault-$(1):
	rm -rf $(FAULT_DIR)/$(1)
	mkdir -p $(FAULT_DIR)/$(1)
	cp -r rtl $(FAULT_DIR)/$(1)/rtl
	patch -s -p1 -d $(FAULT_DIR)/$(1) < $(FAULT_CASES)/$(1).patch
	verilator --binary --timing --timescale 1ns/1ps -j $$(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --Mdir $(FAULT_DIR)/$(1)/obj --top-module $$(call bench_top,$(2)) -o bench \
	  tb/models/*.sv tb/models/*.v $$(addprefix $(FAULT_DIR)/$(1)/,$$(call design_files,$(2))) $$(call bench_files,$(2)) \
	  > $(FAULT_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(FAULT_DIR)/$(1)/build.log; exit 1; }
	timeout $(FAULT_SECONDS) $(FAULT_DIR)/$(1)/obj/bench $(3) +period_ns=1 > $(FAULT_DIR)/$(1)/run.log 2>&1 || \
	  { tail -n 20 $(FAULT_DIR)/$(1)/run.log; echo "$(1): the run crashed or timed out, which is no catch"; exit 1; }
	grep -q "^BENCH FAIL" $(FAULT_DIR)/$(1)/run.log || { echo "$(1): $(3) passed with the fault planted"; exit 1; }
	grep -q -- "$(4)" $(FAULT_DIR)/$(1)/run.log || { grep "FAIL" $(FAULT_DIR)/$(1)/run.log | head -n 5; \
	  echo "$(1): $(3) failed, but not with '$(4)'"; exit 1; }
	grep -m 1 -- "$(4)" $(FAULT_DIR)/$(1)/run.log
endef

$(eval $(call bench_fault,busy_skips_stage,caller,+test=edge,statistics burst 0 (subtile 0) word 1: expected))
$(eval $(call bench_fault,near_tie_carry,caller,+test=edge,subtile [1-4] cluster [0-9]*: call expected))
$(eval $(call bench_fault,dropped_header,euphonium,+test=pair +gaps +seed=2,instance 5: 20 calls missing))
$(eval $(call bench_fault,busy_bit_zero,euphonium,+test=smoke +gaps +seed=1,BUSY with all eight instances in progress: 000000fe))
$(eval $(call bench_fault,exp_address,euphonium,+test=window,calls do not match))
$(eval $(call bench_fault,reciprocal_power,euphonium,+test=corner,final mixture: instance 1 address 1 word 0))

bench_faults = busy_skips_stage near_tie_carry dropped_header busy_bit_zero exp_address reciprocal_power

# the model's checks of the edge cases, on copies whose edges were flattened: equal K in the
# tie subtiles, clusters three steps off the means, and a broken tie in the halves subtile
.PHONY: model-faults
model-faults:
	@mkdir -p $(FAULT_DIR)
	! EUPHONIUM_CASES=tests/cases/flat_edges $(PYTHON) -m pytest -q -p no:cacheprovider \
	  model/tests/test_vectors.py -k "near_ties or floored_variances or exact_halves" > $(FAULT_DIR)/model.log 2>&1
	grep -q "^FAILED .*::test_near_ties " $(FAULT_DIR)/model.log
	grep -q "^FAILED .*::test_floored_variances " $(FAULT_DIR)/model.log
	grep -q "^FAILED .*::test_exact_halves " $(FAULT_DIR)/model.log
	grep -q "^E *AssertionError: fewer than three quarters of the clusters lead" $(FAULT_DIR)/model.log
	grep -q "^E *AssertionError: clusters off the means" $(FAULT_DIR)/model.log
	grep -q "^E *AssertionError: s0 of the tied components is not 2^18" $(FAULT_DIR)/model.log
	grep "^E *AssertionError" $(FAULT_DIR)/model.log

.PHONY: test-faults
test-faults: $(addprefix bench-fault-,$(bench_faults)) model-faults
	@echo "every planted fault was caught for its own reason"
