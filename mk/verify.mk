# verification and sign-off targets

PYTHON ?= python3
LEVELS = caller euphonium

.PHONY: model-test generated-check bench mutants early ci

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# generated files must equal what their generators write now
generated-check:
	@mkdir -p build/generated
	$(PYTHON) model/gen_tables.py build/generated/euphonium_tables_pkg.sv
	cmp build/generated/euphonium_tables_pkg.sv rtl/common/euphonium_tables_pkg.sv

# each signoff run gets its own folder, because a run empties it first
bench_runs = $(addsuffix -bench,$(LEVELS))
mutant_runs = $(addsuffix -mutants,$(LEVELS))
.PHONY: $(bench_runs) $(mutant_runs)

$(bench_runs): %-bench:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*-bench -j $(NUM_CORES)

$(mutant_runs): %-mutants:
	signoff run signoff/$*.toml --only mutants,coverage --out build/signoff/$*-mutants -j $(NUM_CORES)

bench: $(bench_runs)
mutants: $(mutant_runs)

# the flow's make gets its steps as several goals, and would start them all at once if it joined
# a jobserver, so no stage passes one on
$(call stamps,caller)/% $(call stamps,euphonium)/%: MAKEFLAGS =

# the top is synthesized against the placed partition's views, so that the early runs need no
# routed partition. the make below evaluates the partition's stages again, so no other target
# may run a caller stage at the same time.
.PHONY: euphonium-synth-early caller-early euphonium-early
euphonium-synth-early: caller-place
	$(MAKE) --no-print-directory -j1 euphonium-synth CALLER_VIEWS_FROM=place

caller-early: caller-place
	signoff run signoff/caller.toml --early $(call results,caller)/3_place.odb --out build/signoff/caller-early -j $(NUM_CORES)

euphonium-early: euphonium-synth-early
	signoff run signoff/euphonium.toml --early $(call results,euphonium)/1_2_yosys.v --out build/signoff/euphonium-early -j $(NUM_CORES)

early: caller-early euphonium-early

# the checks on the placed partition run their sessions on the checks' cores
caller-check-floorplan check-cases: threads.caller = $(NUM_CORES)

# what ci runs: the partition through placement with its checks, the early runs, and the
# project's own checks that need no routed level, each with its faulty input
ci_checks = four-state four-state-case latency latency-case test-faults \
	caller-check-layout caller-layout-cases caller-scan-shift scan-shift-case
ci_steps = model-test generated-check $(bench_runs) $(mutant_runs) caller-check caller-check-floorplan \
	check-cases caller-early euphonium-early $(ci_checks)

# ci runs the flow in a lane of its own, one stage at a time on the flow's threads, and the checks
# in three lanes beside it. each lane runs its steps in order, one at a time. the first lane has
# half of NUM_CORES, because the top's mutants take longest, and the other two a quarter each.
ci_flow = caller-place euphonium-synth-early caller-check

ci_lane1 = euphonium-mutants caller-mutants caller-scan-shift scan-shift-case

ci_lane2 = euphonium-bench model-test generated-check $(addprefix bench-fault-,$(bench_faults)) model-faults \
	test-faults check-cases

ci_lane3 = caller-bench four-state four-state-case latency latency-case caller-check-floorplan \
	caller-check-layout $(addprefix caller-layout-case-,$(caller_layout_cases)) caller-layout-cases \
	caller-early euphonium-early

ci_missing = $(filter-out $(ci_flow) $(ci_lane1) $(ci_lane2) $(ci_lane3),$(ci_steps))
in_order = $(firstword $(1)) $(addprefix .WAIT ,$(wordlist 2,$(words $(1)),$(1)))
cores_over = $(shell echo $$(( $(CI_CORES) / $(1) > 0 ? $(CI_CORES) / $(1) : 1 )))

ci:
	$(if $(ci_missing),$(error no ci lane runs $(ci_missing)))
	$(MAKE) --no-print-directory -j4 ci-lanes CI_CORES=$(NUM_CORES)

# the scan checks take the placed partition's database, so in ci they wait for it
ifneq ($(filter ci-lanes,$(MAKECMDGOALS)),)
caller-scan-shift scan-shift-case: caller-place
CALLER_SCAN_NETLIST = $(call results,caller)/3_place.odb
SCAN_CASE_DATABASE = $(call results,caller)/3_place.odb
endif

.PHONY: ci-lanes ci-flow ci-lane1 ci-lane2 ci-lane3
ci-flow: $(call in_order,$(ci_flow))
ci-lane1: $(call in_order,$(ci_lane1))
ci-lane2: $(call in_order,$(ci_lane2))
ci-lane3: $(call in_order,$(ci_lane3))
ci-lanes: ci-flow ci-lane1 ci-lane2 ci-lane3

ci-lane1: NUM_CORES = $(call cores_over,2)
ci-lane2 ci-lane3: NUM_CORES = $(call cores_over,4)
ci-lane1 ci-lane2 ci-lane3: SCAN_JOBS = $(NUM_CORES)
