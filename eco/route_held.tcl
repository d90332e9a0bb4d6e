# Routing of a stage's change with every other wire held, and the result of the stage.
# ::eco_stage names the stage, ::eco_route_nets lists the nets whose pins changed (their
# wires are destroyed already) and ::eco_route_cells the new and changed cells.
#
# The placed database goes to a scratch session (eco/route_held.py) as DEF, where every
# other net becomes fixed special wiring and only the change, with the released nets that
# lie in its way, is routed; eco/splice_routes.py copies those wires into the placed
# database, fills the rows and writes 6_1_fill.odb.

set eco_dir [file dirname [info script]]
set work $::env(RESULTS_DIR)/6_0_eco_${::eco_stage}
write_db ${work}_placed.odb
write_def ${work}_placed.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
foreach {file items} [list ${work}_route_nets.txt $::eco_route_nets ${work}_route_cells.txt $::eco_route_cells] {
  set handle [open $file w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}

set ::env(ECO_PLACED_DEF) ${work}_placed.def
set ::env(ECO_PLACED_ODB) ${work}_placed.odb
set ::env(ECO_ROUTE_NETS) ${work}_route_nets.txt
set ::env(ECO_ROUTE_CELLS) ${work}_route_cells.txt
set ::env(ECO_ROUTED_DEF) ${work}_routed.def
set ::env(ECO_ROUTED_NETS) ${work}_routed_nets.txt
set ::env(ECO_REPORT_PREFIX) $::env(REPORTS_DIR)/6_eco_${::eco_stage}
set ::env(ECO_RESULT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_THREADS) $::env(NUM_CORES)
exec openroad -python -exit [file join $eco_dir route_held.py] >@ stdout 2>@ stderr
exec openroad -python -exit [file join $eco_dir splice_routes.py] >@ stdout 2>@ stderr
if {![file exists $::env(ECO_RESULT_ODB)]} {
  utl::error ECO 3 "the $::eco_stage stage wrote no result"
}
