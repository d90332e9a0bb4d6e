# Delay-line SRAM placement

# Both SRAMs sit at the west end with their pin rows facing the channel between them: the
# first by name along the south edge, mirrored so its pins face up, the second along the
# north edge in R0 with its pins facing down.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  utl::error FLW 902 "Expected two delay-line SRAMs, found [llength $srams]."
}
lassign $srams south_sram north_sram

set height [ord::dbu_to_microns [[[$block findInst $north_sram] getMaster] getHeight]]
place_macro -macro_name $south_sram -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name $north_sram -location [list $core_left [expr {$core_top - $height}]] -orientation R0 -exact

foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}
