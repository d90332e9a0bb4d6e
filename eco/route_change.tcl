# Detailed routing of the changed nets, antenna repair, fill, and the result of the stage
# (::eco_stage names its reports)

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_${::eco_stage}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_${::eco_stage}_antennas.log
if {![design_is_routed]} {
  utl::error ECO 2 "The $::eco_stage stage left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
