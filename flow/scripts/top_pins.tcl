# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {($die_bottom + $die_top) / 2.0}]

# Side pins on every second Metal3 track, top and bottom pins on every second Metal4 track
set track_y 0.42
set track_x 0.48

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Places names two tracks apart from y (or x) in the given direction, and returns the position
# after the last one.
proc place_column {names x y direction} {
  upvar track_y track
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [expr {round($y / $track) * $track}]] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $direction * 2 * $track}]
  }
  return $y
}
proc place_row {names x y} {
  upvar track_x track
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list [expr {round($x / $track) * $track}] $y] \
      -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + 2 * $track}]
  }
  return $x
}

# Partition outline, as the macro placement will set it
set channel_master [[ord::get_db] findMaster aperture_channel]
set channel_width [ord::dbu_to_microns [$channel_master getWidth]]
set channel_height [ord::dbu_to_microns [$channel_master getHeight]]
set channel_bottom [ord::dbu_to_microns [$core yMin]]
set region_left [expr {[ord::dbu_to_microns [$core xMin]] + $::env(CHANNEL_WEST_STRIP) + $channel_width}]
set region_middle [expr {($region_left + [ord::dbu_to_microns [$core xMax]]) / 2.0}]

# Height of the partition's aperture pins above its origin
set sum 0.0
set count 0
foreach mterm [$channel_master getMTerms] {
  if {[string match ap_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set sum [expr {$sum + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    incr count
  }
}
set aperture_height [expr {$sum / $count}]

# West edge: each aperture's pins level with its partition's aperture pins
for {set n 0} {$n < 4} {incr n} {
  set names [concat [ports_matching "ap${n}_tdata*"] [ports_matching "ap${n}_tvalid ap${n}_tuser"]]
  set centre [expr {$channel_bottom + $n * ($channel_height + $::env(CHANNEL_SPACING)) + $aperture_height}]
  place_column $names $die_left [expr {$centre - [llength $names] * $track_y}] 1
}

# East edge: clocks and reset at mid-height beside the clock mux, the output stream either side
set clocks {clk_a clk_b scan_clk rst_n}
place_column $clocks $die_right [expr {$die_middle - 4 * $track_y}] 1
set outputs [concat [ports_matching out_tdata*] {out_tvalid out_tuser}]
set half [expr {[llength $outputs] / 2}]
place_column [lreverse [lrange $outputs 0 [expr {$half - 1}]]] $die_right \
  [expr {$die_middle - 20 * $track_y}] -1
place_column [lrange $outputs $half end] $die_right [expr {$die_middle + 20 * $track_y}] 1

# North edge: control port over the top region
set control [concat {aclk aresetn} [ports_matching {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]]
place_row $control [expr {$region_middle - [llength $control] * $track_x}] $die_top

# South edge: test and scan under the top region
set test [concat {test_mode scan_en} [ports_matching scan_in*] [ports_matching scan_out*]]
place_row $test [expr {$region_middle - [llength $test] * $track_x}] $die_bottom

# Every port must have been placed by the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    utl::error FLW 901 "Port [$bterm getName] belongs to no pin group."
  }
}
