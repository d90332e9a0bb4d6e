# Lists each placed instance of a database with its master and outline in microns, for the
# GDS antenna check's report (check_antenna_gds.sh): name master x1 y1 x2 y2 per line.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  incr count
}
close $out
puts "instances listed: $count"
