# measurements that the flow's choices rest on

.PHONY: rcx-width
rcx-width:
	@mkdir -p build/trials
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads 1 -exit \
	  scripts/rcx_width.tcl >build/trials/rcx_width.log 2>&1 || { tail -n 5 build/trials/rcx_width.log; exit 1; }
	@test "$$(grep -c '^rcx_width:' build/trials/rcx_width.log)" -eq 2 || { tail -n 5 build/trials/rcx_width.log; exit 1; }
	@grep '^rcx_width:' build/trials/rcx_width.log
