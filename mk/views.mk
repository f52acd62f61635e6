# hand-off views of each level and revision, in build/views/LEVEL/REVISION. no flow stage is
# built here, and a missing input stops the target.

VIEWS_THREADS ?= 2
VIEWS_CALLER_BASE ?= build/caller/results/asap7/caller/base
VIEWS_CALLER_STEPPING ?= build/stepping/caller
VIEWS_EUPHONIUM_BASE ?= build/euphonium/results/asap7/euphonium/base
VIEWS_EUPHONIUM_STEPPING ?= build/stepping/euphonium
views_in.caller.base = $(VIEWS_CALLER_BASE)
views_in.caller.stepping = $(VIEWS_CALLER_STEPPING)
views_in.euphonium.base = $(VIEWS_EUPHONIUM_BASE)
views_in.euphonium.stepping = $(VIEWS_EUPHONIUM_STEPPING)

views_corners = slow typical fast
views_modes = func shift
views_files = $(1).gds $(1).lef $(foreach corner,$(views_corners),$(1)_$(corner).lib) $(1).v $(1).spef \
	$(foreach mode,$(views_modes),$(1)_$(mode).sdc)

# the top's sessions read the partition's views of the same revision
views_partition.caller =
views_partition.euphonium = build/views/caller/$(2)/caller_slow.lib build/views/caller/$(2)/caller_typical.lib \
	build/views/caller/$(2)/caller_fast.lib
views_settings.caller =
views_settings.euphonium = CALLER_RESULTS=build/views/caller/$(2) TYPICAL_MACRO_LIBS=build/views/caller/$(2)/caller_typical.lib

# $(call views_run,LEVEL,REVISION,SESSION,SCRIPT,SETTINGS): one openroad session in a folder of its own
views_work = build/views/work/$(1)/$(2)/$(3)
views_results = $(call views_work,$(1),$(2),$(3))/results/asap7/$(1)/base
views_log = $(call views_work,$(1),$(2),$(3))/logs/asap7/$(1)/base/$(3).log
views_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(call views_work,$(1),$(2),$(3)) DESIGN_LIST=$($(1)_list) NUM_CORES=$(VIEWS_THREADS) \
	$(call views_settings.$(1),$(1),$(2)) RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(3) $(5) run >/dev/null || \
	{ tail -n 30 $(call views_log,$(1),$(2),$(3)); echo "views: the $(3) session of $(1) $(2) failed"; exit 1; }

views_abstract = CORNERS=$(2) ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=$(1).spef
views_sdc = VIEWS_ODB=$(views_in.$(1).$(2))/6_final.odb VIEWS_SPEF=$(views_out.$(1).$(2))/$(1).spef \
	VIEWS_MODE_SDC=$(3) VIEWS_SDC=$(4)

# $(call views_level,LEVEL,REVISION)
define views_level
views_out.$(1).$(2) = build/views/$(1)/$(2)
views_inputs.$(1).$(2) = $(addprefix $(views_in.$(1).$(2))/,6_final.gds 6_final.odb 6_final.v)

$$(views_inputs.$(1).$(2)):
	@echo "views-$(1)-$(2): no input $$@"; exit 1

# the inputs' paths, sizes and times, so that the views follow another input folder or an
# input copied in with an older time
$$(views_out.$(1).$(2))/sources.txt: $$(views_inputs.$(1).$(2)) FORCE
	@mkdir -p $$(@D)
	@ls -lL --time-style=full-iso $$(abspath $$(views_inputs.$(1).$(2))) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

.PHONY: views-$(1)-$(2)
views-$(1)-$(2): $$(views_inputs.$(1).$(2)) $$(addprefix $$(views_out.$(1).$(2))/,$$(call views_files,$(1)))
	@ls -l $$(addprefix $$(views_out.$(1).$(2))/,$$(call views_files,$(1)))

$$(views_out.$(1).$(2))/$(1).gds: $(views_in.$(1).$(2))/6_final.gds $$(views_out.$(1).$(2))/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$$(views_out.$(1).$(2))/$(1).v: $(views_in.$(1).$(2))/6_final.v $$(views_out.$(1).$(2))/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$$(views_out.$(1).$(2))/$(1).spef: $(views_in.$(1).$(2))/6_final.odb $$(views_out.$(1).$(2))/sources.txt \
  flow/common/views_spef.tcl
	@mkdir -p $$(@D)
	@echo "== $(1) $(2) extraction"
	@$$(call views_run,$(1),$(2),spef,flow/common/views_spef.tcl,VIEWS_ODB=$$< VIEWS_SPEF=$$@)

# timing views from the flow's SDC, which drives no clock pin, one corner a session so that each
# keeps its own clock-to-output
$$(views_out.$(1).$(2))/$(1)_%.lib: $(views_in.$(1).$(2))/6_final.odb $$(views_out.$(1).$(2))/$(1).spef \
  flow/common/abstract.tcl flow/common/clock_arrival.tcl constraints/$(1)_flow.sdc constraints/$(1)_ports.sdc \
  $(call views_partition.$(1),$(1),$(2))
	@echo "== $(1) $(2) timing view, $$*"
	@mkdir -p $$(call views_results,$(1),$(2),abstract_$$*)
	@ln -sf $$(abspath $$<) $$(call views_results,$(1),$(2),abstract_$$*)/6_final.odb
	@ln -sf $$(abspath $$(views_out.$(1).$(2))/$(1).spef) $$(call views_results,$(1),$(2),abstract_$$*)/$(1).spef
	@$$(call views_run,$(1),$(2),abstract_$$*,flow/common/abstract.tcl,$$(call views_abstract,$(1),$$*))
	@grep "^clock arrival" $$(call views_log,$(1),$(2),abstract_$$*)
	cp $$(call views_results,$(1),$(2),abstract_$$*)/$(1)_$$*.lib $$@

$$(views_out.$(1).$(2))/$(1).lef: $$(views_out.$(1).$(2))/$(1)_slow.lib
	cp $$(call views_results,$(1),$(2),abstract_slow)/$(1).lef $$@

# each mode's constraints as the timer reads them on the routed block
$$(views_out.$(1).$(2))/$(1)_%.sdc: constraints/$(1)_%.sdc constraints/$(1)_ports.sdc \
  $(views_in.$(1).$(2))/6_final.odb $$(views_out.$(1).$(2))/$(1).spef flow/common/views_sdc.tcl \
  $(call views_partition.$(1),$(1),$(2))
	@echo "== $(1) $(2) constraints, $$*"
	@$$(call views_run,$(1),$(2),sdc_$$*,flow/common/views_sdc.tcl,$$(call views_sdc,$(1),$(2),$$<,$$@))
endef

$(foreach level,caller euphonium,$(foreach revision,base stepping,$(eval $(call views_level,$(level),$(revision)))))

.PHONY: views views-base views-stepping
views-base: views-caller-base views-euphonium-base
views-stepping: views-caller-stepping views-euphonium-stepping
views: views-base views-stepping
