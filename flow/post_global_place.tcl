# After global placement

source $::env(FLOW_DIR)/revision_pairs.tcl
source $::env(FLOW_DIR)/check_setup.tcl
