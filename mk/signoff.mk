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
	caller-check-layout euphonium-check-layout euphonium-gating-case
project-checks: caller-final euphonium-final
	@failed=""; for check in $(project_checks); do \
	  $(MAKE) --no-print-directory $$check CALLER_LAYOUT_ODB=$(call results,caller)/6_final.odb \
	    EUPHONIUM_LAYOUT_ODB=$(call results,euphonium)/6_final.odb || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "project checks failed:$$failed"; exit 1; }

# both revisions of both levels: the base levels in order, so that the top's run reads the
# partition's verdict, the project's checks, then the metal stepping (both ECOs on the routed
# bases, their sign-off and the layer XOR of base and stepping GDS). every step runs, and the
# target fails after the last if any failed
signoff_steps = signoff-caller signoff-euphonium project-checks stepping stepping-xor
signoff:
	@failed=""; for step in $(signoff_steps); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; test -z "$$failed" || { echo "sign-off steps failed:$$failed"; exit 1; }
