# read by both levels' configurations, after their own settings

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(call design_list,$(DESIGN_LIST),files)
export VERILOG_INCLUDE_DIRS = $(call design_list,$(DESIGN_LIST),inc)
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
# synthesis maps to LVT and RVT only; timing repair from the floorplan on may swap a cell to SLVT
# where a path needs it, which keeps SLVT within 25% of the cells (specification, Vt mix)
export SYNTH_DONT_USE_EXTRA = *_ASAP7_75t_SL
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# timing corners, with each macro's views in both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
# the typical corner serves only the partition's third timing view, which sign-off reads for power
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)

# parasitics, every stage
export LAYER_PARASITICS_FILE = flow/common/parasitics.tcl

# floorplan
export MIN_ROUTING_LAYER = M2
export REMOVE_ABC_BUFFERS = 0

# placement: spare groups and scan chains after global placement
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/global_connect.tcl
export SPARE_PITCH = 18
export SPARE_AREA_PERCENT = 2.2

# repair margins, in ps: flat timing read hold inside a block 4 to 6 ps worse than alone
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree: SRAM clock pins off the tree while it is built, then on the register leaves; the
# tree's timing repair waits until the port budgets follow the tree (post_cts.tcl)
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export FLOW_SDC_FILE = $(SDC_FILE)
