# sign-off of every level, from the flow's results, and the project's own checks

.PHONY: signoff signoff-caller signoff-euphonium project-checks

# each level's run keeps its figures in runs/signoff.csv, for the record check
signoff-caller: caller caller-final caller-abstract
	signoff run signoff/caller.toml --record --out build/signoff/caller -j $(NUM_CORES)

signoff-euphonium: euphonium
	signoff run signoff/euphonium.toml --record --out build/signoff/euphonium -j $(NUM_CORES)

# the checks that sign-off leaves to the project, on the routed levels; every one runs, and the
# target fails after the last if any failed
project_checks = four-state latency caller-scan-shift euphonium-scan-shift flat-timing clock-tree-check \
	caller-check-layout euphonium-check-layout euphonium-check-floorplan euphonium-floorplan-case \
	euphonium-gating-case
project-checks: caller-final euphonium-final
	@failed=""; for check in $(project_checks); do \
	  $(MAKE) --no-print-directory $$check CALLER_LAYOUT_ODB=$(call results,caller)/6_final.odb \
	    EUPHONIUM_LAYOUT_ODB=$(call results,euphonium)/6_final.odb || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "project checks failed:$$failed"; exit 1; }

# both revisions of both levels. the routed bases are brought up to date first, then two lanes
# run side by side on the pinned thread counts: the base levels' sign-off in order (so that the
# top's run reads the partition's verdict) and the project's checks; and the metal stepping (both
# ECOs on the routed bases, their sign-off and the layer XOR of base and stepping GDS). every step
# runs, each lane's output goes to its own log in build/logs, and the target fails after both
# lanes end if any step failed
SIGNOFF_JOBS = 7
SIGNOFF_STEPPING_THREADS = 8
signoff_lane.base = signoff-caller signoff-euphonium project-checks
signoff_lane.stepping = stepping stepping-xor
signoff_args.base = NUM_CORES=$(SIGNOFF_JOBS)
signoff_args.stepping = STEPPING_THREADS=$(SIGNOFF_STEPPING_THREADS) XOR_THREADS=$(SIGNOFF_STEPPING_THREADS)

# $(call signoff_lane,LANE): the lane's steps in order in the background, each failed step's
# name in build/logs/signoff-LANE.failed
signoff_lane = { : >build/logs/signoff-$(1).failed; for step in $(signoff_lane.$(1)); do \
	  echo "== signoff lane $(1): $$step"; \
	  $(MAKE) --no-print-directory $$step $(signoff_args.$(1)) || echo $$step >>build/logs/signoff-$(1).failed; \
	done >build/logs/signoff-$(1).log 2>&1; } &

signoff:
	$(MAKE) --no-print-directory caller caller-final caller-abstract euphonium
	@mkdir -p build/logs
	@$(call signoff_lane,base) $(call signoff_lane,stepping) wait
	@for lane in base stepping; do echo "== lane $$lane"; grep "^== signoff lane\|^SIGNOFF\|^project checks\|^sign-off steps" \
	  build/logs/signoff-$$lane.log; done
	@failed="$$(cat build/logs/signoff-base.failed build/logs/signoff-stepping.failed)"; \
	  test -z "$$failed" || { echo "sign-off steps failed:" $$failed; exit 1; }
