# measurements that the flow's choices rest on

.PHONY: rcx-width
rcx-width:
	@mkdir -p build/trials
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads 1 -exit \
	  scripts/rcx_width.tcl >build/trials/rcx_width.log 2>&1 || { tail -n 5 build/trials/rcx_width.log; exit 1; }
	@test "$$(grep -c '^rcx_width:' build/trials/rcx_width.log)" -eq 2 || { tail -n 5 build/trials/rcx_width.log; exit 1; }
	@grep '^rcx_width:' build/trials/rcx_width.log

# setup slack at the accumulator clock-gate enables, on sign-off's slow-corner parasitics
ENABLE_SPEF ?= build/signoff/caller/parasitics/SS.spef
.PHONY: enable-slack
enable-slack:
	@$(call orfs,caller) RUN_SCRIPT=scripts/enable_slack.tcl RUN_LOG_NAME_STEM=enable_slack \
	  ENABLE_SPEF=$(ENABLE_SPEF) CORNERS=slow run >/dev/null || { tail -n 5 $(call logs,caller)/enable_slack.log; exit 1; }
	@grep "^enable_slack:" $(call logs,caller)/enable_slack.log
