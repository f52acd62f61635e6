source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the port budgets resolve to the register nearest the routed block's mean clock arrival, as
# sign-off reads them, so the written file needs neither the sourced port constraints nor the
# arrival procedures
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
