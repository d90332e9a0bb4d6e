# Netlist of a placed or routed database for simulation, without physical-only cells

read_db $::env(NETLIST_DB)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {fill|decap|tap|antenna|sighold} $master]} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
