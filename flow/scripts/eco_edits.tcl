# Edits by hand ahead of the resizer in an ECO round, on a routed top timed with the sign-off
# extraction. Sourced by eco.tcl through ECO_EDITS_TCL, after the incremental global route has
# started and before repair_design. Each edit finds its objects by query.
#
# 1. Partition clock tap. The clock tree stage taps the delay chain so that the partitions'
#    registers arrive with the top's, from its own parasitic estimate and the insertion that
#    the partition's slow view gives. On the routed top with the sign-off extraction the top's
#    registers came 0.33 ns earlier than that estimate and the partitions' registers 0.2 ns
#    later than their view's insertion, so that the partitions ended 0.55 ns after the top and
#    set the skew. The root moves to the chain net that brings its pins to the top registers'
#    mid-range (halfway between the earliest and the latest) less the partitions' mid-range
#    insertion as the flat timing measures it (ECO_PARTITION_INSERTION), so that the two
#    ranges share their middle. The partitions' registers spread further after their mean than
#    before it (after the partition's post-route round, 0.215 ns and 0.137 ns at the slow
#    corner), so matching the means put their late end past the top's latest register. The
#    top's range leaves out the registers that edit 2 delays.
# 2. Gate delay. Each clock gate in ECO_DELAY_GATES gets tree buffers ahead of its clock input,
#    as many as bring its registers' mean to the top registers' mean, but never so many that
#    the paths that its registers launch lose more than their setup slack less ECO_CLOCK_MARGIN
#    (or less ECO_GATE_SLACK_FLOOR where that is set).
# 3. Fanout. A net over its driver's fanout limit is split. A buffer is cloned beside the loads
#    that it gives up, so no stage is added; any other driver gets a buffer for the loads with
#    the most setup slack. repair_design, left to it, put a delay cell on the template's read
#    select (1.2 ns), since it timed the new net without wire.
# 4. Partition outputs. The resizer leaves nets driven by a partition's pins alone, and two of
#    them broke the slew limit at the slow corner. Each net that a partition output drives with
#    more than ECO_PARTITION_SLEW of slew at a load gets a buffer just outside the pin.

source [file join [file dirname [info script]] clock_sinks.tcl]

proc ::eco_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::eco_worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set eco_step 0.1
set top_registers [all_registers -clock clk_core -clock_pins]
set top_mean [::mean_arrival $top_registers]
utl::info FLW 950 "Top clk_core registers: [llength $top_registers], mean arrival [format %.3f $top_mean] ns."

# 1. Partition clock tap
set root [$block findInst partition_clock_root]
if {$root eq "NULL"} {
  utl::error FLW 951 "No partition_clock_root in the database."
}
set channel_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CTS_PARTITION_TREE)} {
    lappend channel_pins [get_pins [$inst getName]/clk_core]
  }
}
set root_input [get_pins partition_clock_root/A]
set tap_net [[$root findITerm A] getNet]
set pins_now [::mean_arrival $channel_pins]
if {![string is double -strict $::env(ECO_PARTITION_INSERTION)]} {
  utl::error FLW 949 "ECO_PARTITION_INSERTION is not a measured figure: '$::env(ECO_PARTITION_INSERTION)'."
}
utl::info FLW 948 "Partition insertion $::env(ECO_PARTITION_INSERTION) ns, measured on this layout."
# The registers behind the gates of edit 2 are left out of the top's range, since that edit
# moves them towards the top registers' mean: they are the top's early end before it.
array set delayed {}
foreach pattern $::env(ECO_DELAY_GATES) {
  set gate [$block findInst $pattern]
  if {$gate eq "NULL"} {
    utl::error FLW 946 "No clock gate $pattern."
  }
  foreach pin [::gate_sinks $gate] {
    set delayed([get_full_name $pin]) 1
  }
}
set top_arrivals {}
foreach pin $top_registers {
  # The partitions' clock pins are among the registers that the timer lists.
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] ne $::env(CTS_PARTITION_TREE)
      && ![info exists delayed([get_full_name $pin])]} {
    lappend top_arrivals [::eco_arrival $pin]
  }
}
set top_middle [expr {([tcl::mathfunc::min {*}$top_arrivals] + [tcl::mathfunc::max {*}$top_arrivals]) / 2.0}]
utl::info FLW 947 "Top registers' arrivals: [llength $top_arrivals] from\
  [format %.3f [tcl::mathfunc::min {*}$top_arrivals]] to [format %.3f [tcl::mathfunc::max {*}$top_arrivals]] ns."
set wanted [expr {$top_middle - $::env(ECO_PARTITION_INSERTION)}]
set tap_now [::eco_arrival $root_input]
utl::info FLW 952 "Partition pins at [format %.3f $pins_now] ns, wanted at [format %.3f $wanted] ns."

# The chain of single-load delay buffers from the mux, as the clock tree stage walked it.
# A tap's pins are predicted from the arrival at its buffer's output, since the wire from the
# chain to the root stays as long as it is.
set mux [$block findInst $::env(CTS_CORE_MUX)]
set net [[$mux findITerm X] getNet]
set best_net $tap_net
set best_error [expr {abs($pins_now - $wanted)}]
# Data inputs only: a clock pin's slack is that of the paths that the partition launches.
set into_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_PARTITION_TREE)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend into_partitions [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set into_slack [::eco_worst_slack $into_partitions slack_max]
foreach next [::delay_chain $net] {
  set net [$next getNet]
  set driver [get_pins "[[$next getInst] getName]/X"]
  set predicted [expr {$pins_now + [::eco_arrival $driver] - $tap_now}]
  set earlier [expr {$pins_now - $predicted}]
  utl::info FLW 953 "Tapping [$net getName] would put the pins at [format %.3f $predicted] ns."
  # An earlier capture in the partitions costs the paths into them setup slack.
  if {$earlier > $into_slack - $::env(ECO_CLOCK_MARGIN)} {
    continue
  }
  if {abs($predicted - $wanted) < $best_error} {
    set best_net $net
    set best_error [expr {abs($predicted - $wanted)}]
  }
}
if {$best_net ne $tap_net} {
  [$root findITerm A] disconnect
  [$root findITerm A] connect $best_net
}
utl::info FLW 954 "Partition clock root taps [$best_net getName] (was [$tap_net getName]);\
  setup slack into the partitions was [format %.3f $into_slack] ns."

# 2. Gate delay
foreach pattern $::env(ECO_DELAY_GATES) {
  set gate [$block findInst $pattern]
  if {$gate eq "NULL"} {
    utl::error FLW 955 "No clock gate $pattern."
  }
  set sinks [::gate_sinks $gate]
  set mean [::mean_arrival $sinks]
  set outputs [get_pins -of_objects [get_cells -of_objects $sinks] -filter "direction==output"]
  set launch_slack [::eco_worst_slack $outputs slack_max]
  set count [expr {int(round(($top_mean - $mean) / $eco_step))}]
  # By default the delay keeps ECO_CLOCK_MARGIN of the launch slack. A floor below zero lets
  # the delay take more, and leaves the timing repair that follows to win the rest back.
  set floor $::env(ECO_CLOCK_MARGIN)
  if {[info exists ::env(ECO_GATE_SLACK_FLOOR)] && $::env(ECO_GATE_SLACK_FLOOR) ne ""} {
    set floor $::env(ECO_GATE_SLACK_FLOOR)
  }
  set room [expr {int(floor(($launch_slack - $floor) / $eco_step))}]
  set count [expr {max(0, min($count, $room))}]
  utl::info FLW 956 "$pattern: [llength $sinks] registers at [format %.3f $mean] ns, launch slack\
    [format %.3f $launch_slack] ns, $count buffers ahead."
  if {$count > 0} {
    lassign [$gate getLocation] x y
    ::insert_delay $block [$gate findITerm CLK] $count "eco_gatebuf" $x $y
  }
}

# 3. Fanout, on the nets that the timer itself reports over the limit
proc ::eco_location {iterm} {
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] px py
  }
  return [list $px $py]
}
set fanout_limit $::env(ECO_FANOUT_LIMIT)
with_output_to_variable fanout_text {report_check_types -scenes slow -max_fanout -violators}
set violators {}
foreach line [split $fanout_text "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    lappend violators [lindex $line 0]
  }
}
set split 0
foreach pin_name $violators {
  # The database escapes the brackets of a flat name, the timer's report does not.
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 962 "Fanout violator $pin_name is not an instance pin."
  }
  set driver [sta::sta_to_db_pin $pin]
  set driver_inst [$driver getInst]
  set net [$driver getNet]
  # Antenna diodes count as loads, but stay on the net whose wires they protect.
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        lappend loads $iterm
      }
    }
  }
  set fanout [expr {[llength $loads] + $diodes + [llength [$net getBTerms]]}]
  set driver_master [[$driver_inst getMaster] getName]
  # A clone adds a load to the net ahead of the buffer, which must stay within the limit.
  set clone_ok 0
  if {[string match "sg13g2_buf_*" $driver_master]} {
    set input_net [[$driver_inst findITerm A] getNet]
    set input_fanout [expr {[llength [$input_net getBTerms]]}]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr input_fanout
      }
    }
    set clone_ok [expr {$input_fanout < $fanout_limit}]
  }
  if {$clone_ok} {
    # Clone: the loads split in two along the longer side of their spread, and the clone takes
    # the half farther from the buffer.
    set points {}
    foreach iterm $loads {
      lassign [::eco_location $iterm] px py
      lappend points [list $px $py $iterm]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    lassign [$driver_inst getLocation] dx dy
    set driver_coordinate [expr {$axis == 0 ? $dx : $dy}]
    set low_end [lindex [lindex $low end] $axis]
    set high_start [lindex [lindex $high 0] $axis]
    set moved [expr {abs($driver_coordinate - $low_end) > abs($driver_coordinate - $high_start) ? $low : $high}]
    set cx 0
    set cy 0
    foreach p $moved {
      incr cx [lindex $p 0]
      incr cy [lindex $p 1]
    }
    set cx [expr {$cx / [llength $moved]}]
    set cy [expr {$cy / [llength $moved]}]
    set name "eco_clone_$split"
    set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set clone_net [odb::dbNet_create $block "${name}_net"]
    [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    foreach p $moved {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    utl::info FLW 957 "[$net getName]: fanout $fanout, [$driver_inst getName] ($driver_master) cloned as\
      $name for [llength $moved] loads."
  } else {
    # Where the net's antenna diodes alone would keep it over the limit behind a buffer (the
    # global router's repair put eight on one register's net), they are removed, and a buffer
    # at the loads takes every load. The net's wires are routed again, and the round's own
    # antenna repair then protects the new ones.
    if {$diodes + 1 > $fanout_limit} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          odb::dbInst_destroy $inst
        }
      }
      utl::info FLW 963 "[$net getName]: $diodes antenna diodes removed."
      set take_all 1
    } else {
      set take_all 0
    }

    # A buffer for the loads with the most setup slack, as few as bring the fanout to the limit
    set ranked {}
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e30
      }
      lappend ranked [list $slack $pin $iterm]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set count [expr {$take_all ? [llength $ranked] : $fanout - $fanout_limit + 1}]
    set chosen [lrange $ranked 0 [expr {$count - 1}]]
    set pins [lmap entry $chosen {lindex $entry 1}]
    set cx 0.0
    set cy 0.0
    foreach entry $chosen {
      lassign [::eco_location [lindex $entry 2]] px py
      set cx [expr {$cx + [ord::dbu_to_microns $px] / [llength $pins]}]
      set cy [expr {$cy + [ord::dbu_to_microns $py] / [llength $pins]}]
    }
    set name "eco_fanout_$split"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
      -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
    utl::info FLW 958 "[$net getName]: fanout $fanout, $name (sg13g2_buf_4) takes [llength $pins] loads\
      with the most setup slack ([format %.3f [lindex [lindex $ranked [expr {$count - 1}]] 0]] ns and more)."
  }
  incr split
}
utl::info FLW 959 "Split $split of [llength $violators] nets over the fanout limit of $fanout_limit."

# 4. Partition outputs
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_PARTITION_TREE)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if {$worst <= $::env(ECO_PARTITION_SLEW)} {
      continue
    }
    # Just outside the edge nearest the pin
    lassign [::eco_location $iterm] px py
    set edges [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - 4000}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + 4000}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - 4000}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + 4000}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set name "eco_port_buffer_$buffered"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] -buffer_name $name \
      -net_name "${name}_net"
    utl::info FLW 960 "[$net getName]: [format %.3f $worst] ns of slew from [$inst getName], $name added."
    incr buffered
  }
}
utl::info FLW 961 "Buffered $buffered partition output nets."
