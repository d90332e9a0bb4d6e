# Timing round of the functional ECO, on the routed ECO layout and its sign-off extraction.
# Only the cells on setup paths that miss the margin, and gates of the change whose output
# slew is near the limit, may change: they are sized or buffered, and every other cell and
# net is held with dont_touch. A released cell may be sized where
# its larger size fits in its own place; it never moves. New cells get the stage's prefix.
# The delay padding of hold repair may follow, on the same cells and nets.
# ECO_TRIAL=1 ends the stage before routing, to judge the repair.

proc ::timing_state {report label} {
  set channel [open $report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "ECO timing %-6s %-4s setup %7.3f ns  hold %7.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes slow -fields {cap slew fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
}

# Master of an instance's next larger drive, by the kit's naming (NAME_DRIVE), or "" where
# the kit has none
proc ::larger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set candidate [get_name $lib_cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $candidate -> other] && $other > $drive
        && ($best eq "" || $other < $best_drive)} {
      set best $candidate
      set best_drive $other
    }
  }
  return $best
}

# True when a cell of the given master, at the instance's origin and orientation, overlaps no
# other placed cell (fillers are out by then) and stays inside its row
proc ::fits_in_place {inst master_name} {
  set master [$::db findMaster $master_name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set core [$::block getCoreArea]
  if {$x1 > [$core xMax]} {
    return 0
  }
  foreach other [dict get $::row_cells $y0] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# A net's pins with their cells' places and masters: a net whose list changes is routed again
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set report $::env(REPORTS_DIR)/6_eco_timing.rpt
file delete $report

# Corners, the ECO layout and its sign-off extraction, and the constraints
source [file join [file dirname [info script]] session.tcl]
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
# Cells of the functional stage carry the ECO's prefix and may move; any other cell is
# handled as released
set movable $::env(ECO_MOVABLE)
set margin $::env(ECO_SETUP_MARGIN)

remove_fillers
timing_state $report before

# The cells that may change: those on the data paths of the setup paths below the margin at
# the slow corner, but for registers, macros, the partitions and clock nets' cells
set free {}
set path_count 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                   -endpoint_path_count 10 -slack_max $margin -unique_paths_to_endpoint] {
  incr path_count
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      dict set free [$inst getName] $inst
    }
  }
}
puts "ECO timing: $path_count paths below $margin ns, [dict size $free] cells on them may change"

# Gates of the change whose output slew at the slow corner on the extraction passes
# ECO_SLEW_LIMIT may change too, and get a buffer below: the repair round buffers by length
# on placement estimates, and some routed nets come out longer than their estimate.
set slow_gates {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![string match $movable $name] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
  if {[regexp {^sg13g2_(buf|dlygate|tie)} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins -quiet "$name/[[$output getMTerm] getName]"]
  if {$pin eq ""} {
    utl::error ECO 4 "no timing pin for $name/[[$output getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_SLEW_LIMIT)} {
    dict set slow_gates $name $slew
    dict set free $name $inst
  }
}
puts "ECO timing: [dict size $slow_gates] gates of the change over $::env(ECO_SLEW_LIMIT) ns of output slew"

set free_nets {}
dict for {name inst} $free {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_cells {}
set cells_before {}
set ::row_cells {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  dict set cells_before $name [[$inst getMaster] getName]
  dict lappend ::row_cells [[$inst getBBox] yMin] $inst
  if {![dict exists $free $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
set nets_before {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Names of the cells on the setup paths below a margin at the slow corner, with the delay of
# each cell's stage on the worst of them. The names come first: a path found before a cell
# is replaced is stale after it.
proc ::critical_stages {margin} {
  set stages {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                     -endpoint_path_count 10 -slack_max $margin -unique_paths_to_endpoint] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output" && $previous ne ""} {
        set name [get_full_name $cell]
        set delay [expr {$arrival - $previous}]
        if {![dict exists $stages $name] || [dict get $stages $name] < $delay} {
          dict set stages $name $delay
        }
      }
      set previous $arrival
    }
  }
  return $stages
}

# Sizing first, on the extraction: a cell takes the next drive of its kind, one step a round,
# where the worst or the total negative slack gains and neither loses. A released cell is
# sized only where its larger size fits in its place.
set sized {}
set slow [sta::find_scene slow]
foreach round {1 2 3} {
  set changed 0
  foreach name [dict keys [critical_stages $margin]] {
    if {![dict exists $free $name]} continue
    set inst [dict get $free $name]
    set larger [larger_master $inst]
    if {$larger eq "" || (![string match $movable $name] && ![fits_in_place $inst $larger])} continue
    set worst_before [sta::worst_slack_scene $slow max]
    set total_before [sta::total_negative_slack_scene_cmd $slow max]
    set master_before [[$inst getMaster] getName]
    replace_cell $name $larger
    set worst_after [sta::worst_slack_scene $slow max]
    set total_after [sta::total_negative_slack_scene_cmd $slow max]
    if {$worst_after < $worst_before - 1e-12 || $total_after < $total_before - 1e-12
        || ($worst_after < $worst_before + 1e-13 && $total_after < $total_before + 1e-13)} {
      replace_cell $name $master_before
    } else {
      dict set sized $name $larger
      incr changed
    }
  }
  puts "ECO timing: sizing round $round sized $changed cells"
  if {$changed == 0} break
}
timing_state $report sized

# Buffering: a gate (not a buffer) whose stage on an extracted setup path below the margin
# takes more than ECO_STAGE_DELAY gets a buffer at its output, placed at the gate, which then
# drives the gate's wire and loads; so does a gate of the change, an inverter too, whose
# output slew passes ECO_SLEW_LIMIT. The stages are read on the extraction; the new nets have
# none, so the result is reported on placement estimates, before and after the buffers (the
# estimates read some released paths worse than the extraction does).
set stages [critical_stages $margin]
estimate_parasitics -placement
timing_state $report unbuffered
global_route -start_incremental
set buffer_count 0
set to_buffer {}
dict for {name delay} $stages {
  if {[dict exists $free $name] && $delay > $::env(ECO_STAGE_DELAY)} {
    dict set to_buffer $name [format "stage %.3f ns extracted" $delay]
  }
}
dict for {name slew} $slow_gates {
  if {![dict exists $to_buffer $name]} {
    dict set to_buffer $name [format "output slew %.3f ns extracted" $slew]
  }
}
dict for {name reason} $to_buffer {
  set inst [dict get $free $name]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master_name]
      || ([regexp {^sg13g2_inv} $master_name] && ![dict exists $slow_gates $name])} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  incr buffer_count
  # insert_buffer appends a number to the names; the buffer drives the gate's net, and the
  # gate a new one
  set box [$inst getBBox]
  set micron [$::block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [[$output getNet] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
    -buffer_name "${prefix}buffer_" -net_name "${prefix}net_"
  puts [format "ECO timing: buffer after %s (%s), gate now on %s" $name $reason [[$output getNet] getName]]
}
estimate_parasitics -placement
puts "ECO timing: $buffer_count buffers"
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New cells take the stage's prefix (the buffers have it already).
set added 0
set resized 0
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {![string match "${prefix}*" $name]} {
      $inst rename "${prefix}${name}"
    }
    incr added
    continue
  }
  set sized_here [expr {[[$inst getMaster] getName] ne [dict get $cells_before $name]}]
  incr resized $sized_here
  # a released cell sized in place is held there too
  if {(!$sized_here || ![string match $movable $name]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# on placement estimates
timing_state $report estimated

# Legalize the new and resized cells only; a released cell that moves is reported
set before_place {}
foreach inst [$::block getInsts] {
  dict set before_place [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
dict for {name location} $before_place {
  set inst [$::block findInst $name]
  if {![string match $movable $name] && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}

set rerouted 0
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt

set channel [open $report a]
foreach line [list "ECO timing: cells added $added, resized $resized, nets rerouted $rerouted" \
                   "ECO timing: released cells moved: [llength $moved] $moved"] {
  puts $line
  puts $channel $line
}
close $channel
set changes [open $::env(RESULTS_DIR)/6_eco_timing_changes.txt w]
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts $changes "new $name"
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    puts $changes "cell $name"
  }
}
close $changes
if {[llength $moved] > 0} {
  utl::error ECO 3 "released cells moved in legalization: $moved"
}

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "ECO timing: trial ends before routing"
} else {
  set ::eco_stage timing
  source [file join [file dirname [info script]] route_change.tcl]
}
