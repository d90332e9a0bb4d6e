# Partition placement

# The four channels form a column along the west edge, channel 0 in the south, with plain
# routing channels between them and a strip at the west edge for the aperture port buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {[ord::dbu_to_microns [$core xMin]] + $::env(CHANNEL_WEST_STRIP)}]
set y [ord::dbu_to_microns [$core yMin]]

set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aperture_channel"} {
    lappend channels [$inst getName]
  }
}
if {[llength $channels] != 4} {
  utl::error FLW 903 "Expected four aperture channels, found [llength $channels]."
}

foreach name [lsort -dictionary $channels] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$y + $height + $::env(CHANNEL_SPACING)}]
}
