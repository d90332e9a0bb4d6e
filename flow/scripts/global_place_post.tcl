# After global placement

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/place_checks.tcl
