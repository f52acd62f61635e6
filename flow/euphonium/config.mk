include flow/common/design_list.mk

export DESIGN_NAME = euphonium
export DESIGN_NICKNAME = euphonium
DESIGN_LIST ?= designs/euphonium.json
export SDC_FILE = constraints/euphonium_flow.sdc

# partitions, by the abstract of the placed caller
export CALLER_RESULTS = build/caller/results/asap7/caller/base
export ADDITIONAL_LEFS = $(CALLER_RESULTS)/caller.lef
SLOW_MACRO_LIBS = $(CALLER_RESULTS)/caller_slow.lib
FAST_MACRO_LIBS = $(CALLER_RESULTS)/caller_fast.lib

# the SRAM views only tell synthesis that the partition's SRAM wrappers instantiate macros
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# the file that defines caller stays out of synthesis, and caller comes from its view. read_slang
# gives a black-boxed module its generate variables as parameters, which the view lacks.
partition_source = $(shell grep -l -E '^\s*module\s+caller\b' $(1))

# floorplan
export PRE_FLOORPLAN_TCL = flow/euphonium/size.tcl
export POST_FLOORPLAN_TCL = flow/euphonium/pins.tcl
export MACRO_PLACEMENT_TCL = flow/euphonium/partitions.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/euphonium/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
# the design repair aims 20% under each slew limit: the partitions' views limit their data inputs
# to 150 ps, which sign-off checks on extracted wires, and routed slew came out up to 1.6 times the
# estimate on the tree's nets (euphonium-route-10)
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/euphonium/reset_register.tcl

include flow/common/settings.mk

# after global placement: the AXI slave into the spine, then spares and scan chains
export POST_GLOBAL_PLACE_TCL = flow/euphonium/post_global_place.tcl

# clock tree: the partitions get a trunk of their own, and the top's trees are delayed to them.
# clock nets take M5 to M7, so that the trunk's long runs along the spine lie on M6
export MIN_CLK_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = flow/euphonium/parasitics.tcl
export PRE_CTS_TCL = flow/euphonium/pre_cts.tcl
export POST_CTS_TCL = flow/euphonium/post_cts.tcl

export VERILOG_FILES := $(filter-out $(call partition_source,$(VERILOG_FILES)),$(VERILOG_FILES))

# scan: no chain ends on the first stage of a reset pipeline or on the aclk phase sample
export SCAN_NOT_LAST = *u_core_partition*stage?0?* *u_axi*stage?0?* *u_core_steady*stage?0?* *toggle_seen*

# global routing: the flow's repair after it never ends at the top, so it runs bounded in a hook
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/euphonium/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/euphonium/post_grt.tcl
