# Partition pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_middle [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

# Pins sit on every second Metal3 track, and interfaces are kept apart by a gap.
set track 0.42
set pitch [expr {2 * $track}]
set gap [expr {20 * $track}]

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

# Places names one pitch apart from y in the given direction, and returns the y after the last one.
proc place_column {names x y direction} {
  upvar track track pitch pitch
  foreach name $names {
    set snapped [expr {round($y / $track) * $track}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $snapped] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $direction * $pitch}]
  }
  return $y
}

# West edge: aperture stream, centred on the channel between the SRAMs
set aperture [concat [ports_matching {ap_tdata*}] [ports_matching {ap_tvalid ap_tuser}]]
set y [expr {$die_middle - [llength $aperture] * $pitch / 2.0}]
place_column $aperture $die_left $y 1

# East edge: clock, reset and test at mid-height
place_column {clk_core} $die_right $die_middle 1
set south [place_column [concat [ports_matching {scan_in*}] {scan_en test_mode rst_n}] \
  $die_right [expr {$die_middle - 3 * $pitch}] -1]
set north [place_column [ports_matching {scan_out*}] \
  $die_right [expr {$die_middle + 3 * $pitch}] 1]

# East edge, south half: offsets and settings, fold control, soft stream
foreach group {{offset_* cfg_*} {fold_*} {soft_*}} {
  set south [place_column [ports_matching $group] $die_right [expr {$south - $gap}] -1]
}

# East edge, north half: template and search, results
foreach group {{template_* search_*} {result_*}} {
  set north [place_column [ports_matching $group] $die_right [expr {$north + $gap}] 1]
}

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
