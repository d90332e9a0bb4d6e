# Standard-cell utilization of one database: core less the macros and their keep-outs

read_db $::env(UTIL_DB)
set halo [ord::microns_to_dbu $::env(UTIL_HALO)]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Free area of the core
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    puts "macro [$inst getName] [$master getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]"
}

# Cell area. Logic leaves out every buffer and delay cell, as the floorplan counts it, and
# placed adds them back. Fill and antenna cells are left out of both.
set logic 0.0
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] ||
        [string match sg13g2_antenna* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set placed [expr {$placed + $area}]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_dlygate* $name]} {
        set logic [expr {$logic + $area}]
    }
}
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
puts [format "area free %.0f logic %.0f placed %.0f" [expr {$free * $scale}] [expr {$logic * $scale}] [expr {$placed * $scale}]]
puts "done"
