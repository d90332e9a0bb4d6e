# After global routing: where SETUP_REBUFFER_CHAIN is set, a setup repair that may buffer, with
# its buffer chains taken out again (setup_repair.tcl), on the global route's parasitics; then
# a diode beside each gate and pin at a hardened edge (antenna_diodes.tcl), and antenna repair
# with a margin, since the router's later passes lengthen some nets.
#
# The flow's own repair after global routing does not buffer (SETUP_MOVE_SEQUENCE). At the
# partition it left the histogram's fan-out paths, from the increment registers into bins up
# to 1.1 mm away, at +0.016 ns with the 0.45 ns margin unmet, on a path that the placement
# estimate read at +0.61 ns.
if {[info exists ::env(SETUP_REBUFFER_CHAIN)] && $::env(SETUP_REBUFFER_CHAIN) ne ""} {
  source [file join [file dirname [info script]] setup_repair.tcl]
  estimate_parasitics -global_routing
  ::repair_setup_without_chains $::env(SETUP_REBUFFER_CHAIN) {estimate_parasitics -global_routing}
  # As the flow does after its own repair: legalize, and route the nets that moved.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Antenna diodes on the nets across a hardened edge, which the antenna check cannot judge
# (antenna_diodes.tcl), legalized and routed before the repair of the rest
source [file join [file dirname [info script]] antenna_diodes.tcl]
global_route -start_incremental
::insert_edge_diodes
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
