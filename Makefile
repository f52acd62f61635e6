NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

CALLER_LIST ?= designs/caller.json
EUPHONIUM_LIST ?= designs/euphonium.json
caller_list = $(CALLER_LIST)
euphonium_list = $(EUPHONIUM_LIST)

# the platform overwrites a design's own list, so it goes on make's command line, with
# DFFHQx4 added because it has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# overrides on this make's command line stay out of ORFS's variables and the stage keys
MAKEOVERRIDES :=

# threads of each level's flow, pinned so that a run repeats exactly whatever NUM_CORES is, and
# so that a level's run and a sign-off run of four jobs fit 15 cores
threads.caller = 8
threads.euphonium = 8

# $(call orfs,LEVEL): the ORFS make command for one level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) DESIGN_LIST=$($(1)_list) \
	NUM_CORES=$(threads.$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = build/$(1)/results/asap7/$(1)/base
logs = build/$(1)/logs/asap7/$(1)/base
stamps = build/$(1)/stamps

.PHONY: FORCE
FORCE:

# $(call level_vars,LEVEL): the level's variables as ORFS evaluates them
define level_vars
$(call stamps,$(1))/vars.sh: FORCE
	@mkdir -p $$(@D)
	@$(call orfs,$(1)) vars >/dev/null
	@cmp -s build/$(1)/objects/asap7/$(1)/base/vars.sh $$@ || \
	{ cp -f $$@ $$@.before 2>/dev/null; cp build/$(1)/objects/asap7/$(1)/base/vars.sh $$@; }
endef

# $(call stage,LEVEL,STAGE,ORFS STAGE,EARLIER STAGE,FURTHER INPUTS,RECIPE)
# a stage runs again only when its key changes. the key covers its variables, the files that
# they name, the further inputs and the earlier stage's key, and is taken once the earlier stage
# is done. KEY.list says what it covered, and KEY.list.before what the key before it covered.
define stage
$(call stamps,$(1))/$(2).key: $(call stamps,$(1))/vars.sh $(if $(4),$(call stamps,$(1))/$(4).done) FORCE
	@flow/common/stage_key.py --explain --vars $$< --stage $(3) $(if $(4),--after $(call stamps,$(1))/$(4).key) $(5) >$$@.list.new
	@tail -n 1 $$@.list.new >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new $$@.list.new; \
	else mv -f $$@.list $$@.list.before 2>/dev/null; mv $$@.list.new $$@.list; mv $$@.new $$@; fi

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).key
	@echo "== $(1) $(2)"
	$(6)
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stamps,$(1))/$(2).done
endef

# $(call synth_dont_use,LEVEL): synthesis alone also leaves out the cells that the level's
# SYNTH_DONT_USE_EXTRA names (SLVT), so that later timing repair takes the faster flavour only
# where a path needs it; the variable is in vars.sh and so in every stage's key
synth_dont_use = DONT_USE_CELLS="$(DONT_USE_CELLS) $$$$(sed -n 's/^export SYNTH_DONT_USE_EXTRA="\(.*\)"$$$$/\1/p' \
	$(call stamps,$(1))/vars.sh)"

# $(call cells,LEVEL,ODB,WHEN): cell count and area of one database
cells = $(call orfs,$(1)) RUN_SCRIPT=flow/common/report_cells.tcl RUN_LOG_NAME_STEM=cells_$(3) \
	CELLS_ODB=$(call results,$(1))/$(2) run >/dev/null && tail -n 6 $(call logs,$(1))/cells_$(3).log

# $(call placed_checks,LEVEL,SDC...): the placed design against each SDC in a session of its own
placed_checks = $(foreach sdc,$(2),$(call orfs,$(1)) RUN_SCRIPT=flow/common/check_placed.tcl \
	RUN_LOG_NAME_STEM=check_$(basename $(notdir $(sdc))) CHECK_ODB=$(call results,$(1))/3_place.odb \
	CHECK_SDC=$(sdc) run >/dev/null || { tail -n 20 $(call logs,$(1))/check_$(basename $(notdir $(sdc))).log; exit 1; }; \
	tail -n 8 $(call logs,$(1))/check_$(basename $(notdir $(sdc))).log;)

# $(call eco,LEVEL): the last violations mended on the routed database (flow/common/eco.tcl)
eco_tcl = flow/common/eco.tcl
eco = $(call orfs,$(1)) RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run >/dev/null || \
	{ tail -n 20 $(call logs,$(1))/5_4_eco.log; exit 1; }; grep "^eco:" $(call logs,$(1))/5_4_eco.log

# scripts that the hooks source, which no variable names
floorplan_tcl = flow/common/scan_swap.tcl flow/common/pin_rows.tcl
place_tcl = flow/common/spares.tcl flow/common/scan_stitch.tcl

euphonium_cts_tcl = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_arrival.tcl \
	flow/euphonium/geometry.tcl flow/euphonium/clock_trunk.tcl flow/common/scan_ports.tcl flow/common/parasitics.tcl \
	$(CALLER_RESULTS)/caller_latency_slow.txt
CALLER_RESULTS = build/caller/results/asap7/caller/base

# partition

$(eval $(call level_vars,caller))

$(eval $(call stage,caller,synth,synth,,,\
	$(call orfs,caller) $(call synth_dont_use,caller) clean_synth synth && $(call cells,caller,1_synth.odb,synth)))

$(eval $(call stage,caller,floorplan,floorplan,synth,constraints/caller_ports.sdc $(floorplan_tcl),\
	cp constraints/caller_flow.sdc $(call results,caller)/1_synth.sdc && $(call orfs,caller) do-floorplan))

$(eval $(call stage,caller,place,place,floorplan,constraints/caller_ports.sdc $(place_tcl),\
	$(call orfs,caller) do-place && $(call cells,caller,3_place.odb,place)))

$(eval $(call stage,caller,check,place,place,flow/common/check_placed.tcl $(wildcard constraints/caller_*.sdc),\
	$(call placed_checks,caller,constraints/caller_flow.sdc constraints/caller_func.sdc constraints/caller_shift.sdc)))

$(eval $(call stage,caller,cts,cts,place,constraints/caller_ports.sdc flow/common/scan_ports.tcl,\
	$(call orfs,caller) do-cts))

$(eval $(call stage,caller,grt,grt,cts,,\
	$(call orfs,caller) do-5_1_grt))

$(eval $(call stage,caller,route,route,grt,,\
	$(call orfs,caller) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(eval $(call stage,caller,eco,route,route,$(eco_tcl),\
	$(call eco,caller)))

$(eval $(call stage,caller,final,final,eco,,\
	$(call orfs,caller) do-finish do-gds && $(call cells,caller,6_final.odb,final)))

# the partition's views, from the routed block with its extracted parasitics, or from the placed
# block (CALLER_VIEWS_FROM=place) so that the top can start early. one corner per session, so
# that each view keeps its own corner's clock-to-output.
CALLER_VIEWS_FROM ?= final
views_odb.final = 6_final.odb
views_odb.place = 3_place.odb
views_odb.cts = 4_cts.odb
views_propagated.cts = 1
views_spef.final = 6_final.spef

abstract_tcl = flow/common/abstract.tcl flow/common/clock_arrival.tcl
$(eval $(call stage,caller,abstract,generate_abstract,$(CALLER_VIEWS_FROM),$(abstract_tcl) constraints/caller_ports.sdc,\
	$(foreach corner,slow fast typical,$(call orfs,caller) RUN_SCRIPT=flow/common/abstract.tcl \
	RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_ODB=$(views_odb.$(CALLER_VIEWS_FROM)) \
	ABSTRACT_SPEF=$(views_spef.$(CALLER_VIEWS_FROM)) ABSTRACT_PROPAGATED=$(views_propagated.$(CALLER_VIEWS_FROM)) \
	run >/dev/null &&) true))

.PHONY: caller
caller: caller-check caller-abstract

# top level

$(eval $(call level_vars,euphonium))

# CALLER_VIEWS_FROM=as-is takes the partition's views as they stand, without bringing the
# partition up to date first, for a trial of the top while the partition is being rebuilt
ifneq ($(CALLER_VIEWS_FROM),as-is)
$(call stamps,euphonium)/vars.sh: | $(call stamps,caller)/abstract.done
endif

$(eval $(call stage,euphonium,synth,synth,,,\
	$(call orfs,euphonium) $(call synth_dont_use,euphonium) clean_synth synth && $(call cells,euphonium,1_synth.odb,synth)))

$(eval $(call stage,euphonium,floorplan,floorplan,synth,constraints/euphonium_ports.sdc $(floorplan_tcl) flow/euphonium/geometry.tcl,\
	cp constraints/euphonium_flow.sdc $(call results,euphonium)/1_synth.sdc && $(call orfs,euphonium) do-floorplan))

$(eval $(call stage,euphonium,place,place,floorplan,constraints/euphonium_ports.sdc $(place_tcl),\
	$(call orfs,euphonium) do-place && $(call cells,euphonium,3_place.odb,place)))

$(eval $(call stage,euphonium,check,place,place,flow/common/check_placed.tcl $(wildcard constraints/euphonium_*.sdc),\
	$(call placed_checks,euphonium,constraints/euphonium_flow.sdc constraints/euphonium_func.sdc constraints/euphonium_shift.sdc)))

$(eval $(call stage,euphonium,cts,cts,place,constraints/euphonium_ports.sdc $(euphonium_cts_tcl),\
	$(call orfs,euphonium) do-cts))

$(eval $(call stage,euphonium,grt,grt,cts,flow/euphonium/channel_buffers.tcl flow/euphonium/geometry.tcl,\
	$(call orfs,euphonium) do-5_1_grt))

$(eval $(call stage,euphonium,route,route,grt,,\
	$(call orfs,euphonium) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# then the top's own step on the same extraction (flow/euphonium/eco_top.tcl): data slew and the
# hold that the data path cannot mend
eco_top = $(call orfs,euphonium) RUN_SCRIPT=flow/euphonium/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco_top run >/dev/null || \
	{ tail -n 20 $(call logs,euphonium)/5_4_eco_top.log; exit 1; }; grep "^eco_top:" $(call logs,euphonium)/5_4_eco_top.log

$(eval $(call stage,euphonium,eco,route,route,$(eco_tcl) flow/euphonium/eco_top.tcl,\
	$(call eco,euphonium) && $(eco_top)))

# the GDS merge takes in the routed partition's layout. it is named here, for this stage alone:
# as ADDITIONAL_GDS in the config it would change GDS_FILES, which every stage's key covers
$(eval $(call stage,euphonium,final,final,eco,$(call results,caller)/6_final.gds,\
	$(call orfs,euphonium) ADDITIONAL_GDS=$(call results,caller)/6_final.gds do-finish do-gds && \
	$(call cells,euphonium,6_final.odb,final)))

.PHONY: euphonium
euphonium: euphonium-check euphonium-final

# floorplan targets on the placed designs

.PHONY: caller-check-floorplan
caller-check-floorplan: caller-place
	$(call orfs,caller) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# both checks must fail on the faulty inputs in tests/cases, for every fault planted there
placed_faults = "sdc: \[WARNING STA" "check_setup: " "macros .* overlap" "check_placement: " "not on a power net"
floorplan_faults = "FAIL  u_mixture.* is MY" "FAIL  in_\* on the south edge" "FAIL  no cells within" "FAIL  MAX_ROUTING_LAYER"

# the top's clock gate check (flow/euphonium/gating.tcl) must report each of the three registers
# that the faulty case moves past its gate or inverts
.PHONY: euphonium-gating-case
euphonium-gating-case: euphonium-place
	@if $(call orfs,euphonium) RUN_SCRIPT=scripts/check_gating.tcl RUN_LOG_NAME_STEM=case_gating \
	  CHECK_ODB=$(call results,euphonium)/3_place.odb CHECK_CASE=tests/cases/euphonium_moved_registers.tcl \
	  run >/dev/null; then echo "the clock gate check passed a faulty case"; exit 1; fi
	@test "$$(grep -c '^FAIL ' $(call logs,euphonium)/case_gating.log)" -eq 3 || \
	  { tail -n 20 $(call logs,euphonium)/case_gating.log; echo "the clock gate check missed a moved register"; exit 1; }
	@grep "^FAIL \|^check_gating\|^case:" $(call logs,euphonium)/case_gating.log

.PHONY: check-cases
check-cases: caller-place
	@if $(call orfs,caller) RUN_SCRIPT=flow/common/check_placed.tcl RUN_LOG_NAME_STEM=case_placed \
	  CHECK_ODB=$(call results,caller)/3_place.odb CHECK_SDC=tests/cases/caller_unconstrained.sdc \
	  CHECK_CASE=tests/cases/caller_illegal_layout.tcl run >/dev/null; then \
	  echo "check_placed passed a faulty design"; exit 1; fi
	@for fault in $(placed_faults); do \
	  grep -q -- "$$fault" $(call logs,caller)/case_placed.log || { echo "check_placed missed: $$fault"; exit 1; }; done
	@grep "^FAIL\|^check_placed" $(call logs,caller)/case_placed.log | head -n 12
	@if $(call orfs,caller) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_floorplan \
	  CHECK_FLOORPLAN_CASE=tests/cases/caller_misplaced_floorplan.tcl run >/dev/null; then \
	  echo "check_floorplan passed a faulty design"; exit 1; fi
	@for fault in $(floorplan_faults); do \
	  grep -q -- "$$fault" $(call logs,caller)/case_floorplan.log || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@grep "^FAIL\|^check_floorplan" $(call logs,caller)/case_floorplan.log
	@echo "both checks fail on the faulty inputs, as they must"

.PHONY: clean-caller clean-euphonium
clean-caller:
	rm -rf build/caller

clean-euphonium:
	rm -rf build/euphonium

-include $(sort $(wildcard mk/*.mk))
