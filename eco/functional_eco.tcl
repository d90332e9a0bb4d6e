# Functional ECO of release 1.1 on the routed release-1.0 top: the changed registers and
# their new fan-in cones from the patched synthesis, new scan flops in their own chains
# and on clock leaves of their own tree, then placement and routing of the change alone.

package require json

proc ::eco_error {text} {
  utl::error ECO 1 $text
}

proc ::find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name in the database"
  }
  return $inst
}

proc ::find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_error "no master $name"
  }
  return $master
}

proc ::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

proc ::new_net {name} {
  if {[dict exists $::created_nets $name]} {
    return [dict get $::created_nets $name]
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    eco_error "net $name exists already"
  }
  $net setSigType SIGNAL
  dict set ::created_nets $name $net
  return $net
}

proc ::new_inst {master name} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  if {$inst eq "NULL"} {
    eco_error "instance $name exists already"
  }
  lappend ::created_insts $inst
  return $inst
}

# The database net that a reference of the patch names. A constant gets a tie cell of its
# own for each pin, as the flow gives every tied pin.
proc ::resolve {reference owner pin} {
  if {[dict exists $reference constant]} {
    set master [expr {[dict get $reference constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {[dict get $reference constant] ? "L_HI" : "L_LO"}]
    set tie [new_inst $master "$::prefix[incr ::tie_count]_tie"]
    set net [new_net "$::prefix[incr ::net_count]_tie_net"]
    [$tie findITerm $output] connect $net
    dict lappend ::anchors [$tie getName] [$owner getName]
    return $net
  }
  if {[dict exists $reference new_net]} {
    return [new_net "$::prefix[dict get $reference new_net]"]
  }
  if {[dict exists $reference new_register]} {
    return [new_net [regsub {\$_[A-Z0-9_]+_$} [dict get $reference new_register] ""]]
  }
  if {[dict exists $reference port]} {
    set bterm [$::block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} {
      eco_error "no port [dict get $reference port]"
    }
    set net [$bterm getNet]
    # An input port reaches the logic through its port buffer.
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [pin_net $buffer X]
    }
    return $net
  }
  set net [pin_net [find_inst [dict get $reference instance]] [dict get $reference pin]]
  if {$net eq "NULL"} {
    eco_error "pin [dict get $reference instance]/[dict get $reference pin] drives no net"
  }
  return $net
}

proc ::connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set ::loosened [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc ::signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report $::env(REPORTS_DIR)/6_eco_functional.rpt
file delete $report
set log [open $report w]

# Corners, parasitics and constraints, for the clock leaves' arrivals
source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set patch [json::json2dict [read [open $::env(ECO_PATCH)]]]
set created_nets {}
set created_insts {}
set loosened {}
set anchors {}
set tie_count 0
set net_count 0

# No release-1.0 ECO edit is made again: that round's cells stand in the start database.
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    eco_error "the start database already holds [$inst getName]"
  }
}

# Clock arrivals of every register before the change, at the slow corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

remove_fillers
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  dict set nets_before [$net getName] [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# New registers as scan flops, under their synthesized names
set scan_master {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
foreach register [dict get $patch new_registers] {
  set cell [dict get $register cell]
  if {![dict exists $scan_master $cell]} {
    eco_error "no scan flop for $cell"
  }
  set inst [new_inst [dict get $scan_master $cell] [dict get $register instance]]
  [$inst findITerm Q] connect [new_net [dict get $register register]]
  dict set new_registers [dict get $register instance] $inst
}

# New gates, named with the prefix
dict for {name gate} [dict get $patch gates] {
  new_inst [dict get $gate cell] $prefix$name
}
dict for {name gate} [dict get $patch gates] {
  set inst [find_inst $prefix$name]
  dict for {pin reference} [dict get $gate pins] {
    connect_pin $inst $pin [resolve $reference $inst $pin]
  }
}

# Endpoints: the new cones onto the pins of changed and new registers. A clock pin is
# left for the leaf choice below.
set clock_pins {}
set endpoint_insts {}
foreach endpoint [dict get $patch endpoints] {
  if {[dict exists $endpoint port]} {
    eco_error "output port [dict get $endpoint port] changed, which this stage does not handle"
  }
  set name [dict get $endpoint instance]
  if {[dict exists $new_registers $name]} {
    set inst [dict get $new_registers $name]
  } elseif {[dict exists $endpoint released] && [dict get $endpoint released] ne "null"} {
    set inst [find_inst [dict get $endpoint released]]
  } else {
    set inst [find_inst $name]
  }
  set pin [dict get $endpoint pin]
  set net [resolve [dict get $endpoint net] $inst $pin]
  if {$pin eq "CLK"} {
    if {![dict exists $new_registers $name]} {
      eco_error "the clock of $name changed, which this stage does not handle"
    }
    dict lappend clock_pins [$net getName] $inst
    continue
  }
  connect_pin $inst $pin $net
  lappend endpoint_insts $inst
}

# Registers whose synthesized name changed take it
dict for {label names} [dict get $patch renamed_registers] {
  set inst [find_inst [dict get $names released]]
  $inst rename [dict get $names patched]
  puts $log "renamed [dict get $names released] [dict get $names patched]"
}

# Sweep the logic that lost its last load, from the drivers of the nets the edit left
set worklist {}
dict for {name net} $loosened {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend worklist $driver
  }
}
set removed {}
while {[llength $worklist]} {
  set worklist [lassign $worklist inst]
  if {[dict exists $removed [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set outputs {}
  set alive 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend outputs $net
    if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
      set alive 1
    }
  }
  if {$alive || ![llength $outputs]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict set removed [$inst getName] [[$inst getMaster] getName]
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      if {$diode ne $inst} {
        dict set removed [$diode getName] [[$diode getMaster] getName]
        odb::dbInst_destroy $diode
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend worklist $driver
    }
  }
}
puts $log "swept [dict size $removed] cells"
dict for {name master} $removed {
  puts $log "removed $name $master"
}

# First positions: each new cell at the mean of the placed pins it connects to, repeated
# so that cells joined only to new cells move in from their neighbours
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set positions {}
foreach inst $created_insts {
  dict set positions [$inst getName] {}
}
proc ::spread_positions {movable} {
  upvar #0 positions positions placed placed anchors anchors
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $movable {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] in {POWER GROUND}} continue
        # Wide nets (reset, scan enable, selects) say little about where a cell belongs.
        set pins [$net getITerms]
        if {[llength $pins] > 40} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set neighbour_name [$neighbour getName]
          if {[dict exists $placed $neighbour_name]} {
            lassign [location $neighbour] x y
          } elseif {[dict exists $positions $neighbour_name] && [llength [dict get $positions $neighbour_name]]} {
            lassign [dict get $positions $neighbour_name] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[dict exists $anchors [$inst getName]]} {
        foreach owner [dict get $anchors [$inst getName]] {
          if {[dict exists $positions $owner] && [llength [dict get $positions $owner]]} {
            lassign [dict get $positions $owner] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set positions [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }

}
# A new bit of a register stands with the released bits of that register (the status word's
# new bits beside its released ones), so that it shares their clock leaves and the logic
# between it and distant sources stretches over the way and can be buffered there.
set stem_sums {}
dict for {name inst} $new_registers {
  dict set stem_sums [regsub {\\\[[0-9]+\\\].*$} $name ""] {0 0 0}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [dict exists $new_registers [$inst getName]]} continue
  set stem [regsub {\\\[[0-9]+\\\].*$} [$inst getName] ""]
  if {$stem eq [$inst getName] || ![dict exists $stem_sums $stem]} continue
  lassign [location $inst] x y
  lassign [dict get $stem_sums $stem] sx sy count
  dict set stem_sums $stem [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
}
set anchored {}
dict for {name inst} $new_registers {
  lassign [dict get $stem_sums [regsub {\\\[[0-9]+\\\].*$} $name ""]] sx sy count
  if {$count == 0} continue
  dict set positions $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
  dict set anchored $name 1
}
dict for {stem sums} $stem_sums {
  lassign $sums sx sy count
  if {$count} {
    puts $log [format "new bits of %s stand with its %d released bits at (%.0f, %.0f) um" $stem $count \
      [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]]
  }
}
set movable {}
foreach inst $created_insts {
  if {![dict exists $anchored [$inst getName]]} {
    lappend movable $inst
  }
}
spread_positions $movable

# The region is at about 69% after routing, and rows near 90% leave the router no room to
# reach new pins. A new cell whose bin would pass ECO_BIN_UTILIZATION moves to the nearest
# bin with room, so that the new cells spread over the region rather than crowd it. The new
# flops go first, so that their clock leaves are chosen by where they will stand.
set bin_size [expr {int($::env(ECO_BIN_SIZE) * 1000)}]
set bin_limit $::env(ECO_BIN_UTILIZATION)
set core [$block getCoreArea]
set used {}
set blocked {}
set is_created {}
foreach inst $created_insts {
  dict set is_created [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [dict exists $is_created [$inst getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
      for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
        dict set blocked $x,$y 1
      }
    }
    continue
  }
  lassign [location $inst] x y
  dict incr used [expr {$x / $bin_size}],[expr {$y / $bin_size}] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set capacity [expr {$bin_limit * $bin_size * $bin_size}]
set moved_targets 0
set binned {}
proc ::bin_place {insts} {
  upvar #0 positions positions used used blocked blocked core core bin_size bin_size \
    capacity capacity moved_targets moved_targets binned binned
  foreach inst $insts {
    set position [dict get $positions [$inst getName]]
    if {![llength $position]} {
      eco_error "no position for [$inst getName]"
    }
    lassign $position x y
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set home_x [expr {$x / $bin_size}]
    set home_y [expr {$y / $bin_size}]
    set chosen ""
    for {set ring 0} {$ring < 40 && $chosen eq ""} {incr ring} {
      set best_distance 1e18
      for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
        for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
          if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
          set key $bx,$by
          if {[dict exists $blocked $key]} continue
          set cx [expr {$bx * $bin_size + $bin_size / 2}]
          set cy [expr {$by * $bin_size + $bin_size / 2}]
          if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
          set filled [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
          if {$filled + $area > $capacity} continue
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set chosen [list $key $cx $cy]
          }
        }
      }
    }
    if {$chosen eq ""} {
      eco_error "no bin with room near [$inst getName]"
    }
    lassign $chosen key cx cy
    dict incr used $key $area
    if {$key ne "$home_x,$home_y"} {
      set x $cx
      set y $cy
      incr moved_targets
    }
    dict set positions [$inst getName] [list $x $y]
    dict set binned [$inst getName] 1
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
bin_place [dict values $new_registers]

# Clock leaves. A leaf is a net that drives register clock pins directly. Leaves behind a
# clock gate and the branch of the tracker's peak registers, the late end of the worst
# clk_core pair, are left alone. Every other leaf whose registers' mean arrival lies within
# ECO_LEAF_WINDOW of its tree's mean, and that drives fewer than the fanout limit, may
# take a new flop.
set fanout_limit $::env(ECO_FANOUT_LIMIT)
set window [expr {$::env(ECO_LEAF_WINDOW) * 1e-9}]
set leaf_distance [expr {int($::env(ECO_LEAF_DISTANCE) * 1000)}]
set avoid $::env(ECO_AVOID_BRANCH)

proc ::leaf_parent {leaf} {
  set driver [driver_of $leaf]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Up the buffers and inverters of the tree, to its root or to a clock gate
proc ::behind_gate {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_clock_gate $driver]} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] && ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [leaf_parent $net]
  }
  return 0
}

# Each new flop joins the tree of the released bits of its own register, so the tree is
# named by the clock that reaches those bits.
# Where several clocks reach a register (scan_clk through the test muxes), its own tree is
# that of the clock with the fewest registers.
set clock_of_pin {}
set clock_sizes {}
dict for {clock pins} $latencies {
  dict set clock_sizes $clock [dict size $pins]
}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $clock_of_pin $inst]
        || [dict get $clock_sizes $clock] < [dict get $clock_sizes [dict get $clock_of_pin $inst]]} {
      dict set clock_of_pin $inst $clock
    }
  }
}
set clock_groups {}
set stem_clock {}
dict for {root flops} $clock_pins {
  foreach flop $flops {
    set stem [regsub {\\\[[0-9]+\\\].*$} [$flop getName] ""]
    if {![dict exists $stem_clock $stem]} {
      set prefix_text "$stem\\\["
      foreach inst [$block getInsts] {
        if {[string first $prefix_text [$inst getName]] == 0 && ![dict exists $new_registers [$inst getName]]
            && [dict exists $clock_of_pin $inst]} {
          dict set stem_clock $stem [dict get $clock_of_pin $inst]
          puts $log "new bits of $stem take the clock of [$inst getName], [dict get $clock_of_pin $inst]"
          break
        }
      }
    }
    if {![dict exists $stem_clock $stem]} {
      eco_error "no released bit of [$flop getName] to take its clock from"
    }
    dict lappend clock_groups [dict get $stem_clock $stem] $flop
  }
}

dict for {clock_name flops} $clock_groups {
  set root $clock_name
  set leaves {}
  set times {}
  dict for {pin corners} [dict get $latencies $clock_name] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $corners slow]} {
      eco_error "no slow-corner arrival at [sta::get_full_name $pin]: $corners"
    }
    set time [dict get $corners slow]
    lappend times $time
    dict lappend leaves [$net getName] $time
  }
  if {![llength $times]} {
    eco_error "no register of the tree of $root has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $log [format "tree %s (%s): %d registers on %d leaves, arrival %.3f to %.3f ns, mean %.3f ns" $root \
    $clock_name [llength $times] [dict size $leaves] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e9}] [expr {$mean * 1e9}]]

  set avoided_parents {}
  dict for {name values} $leaves {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[string match $avoid [[$iterm getInst] getName]]} {
        dict set avoided_parents [[leaf_parent [$block findNet $name]] getName] 1
      }
    }
  }

  set candidates {}
  dict for {name values} $leaves {
    set net [$block findNet $name]
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set parent [leaf_parent $net]
    if {$parent eq "NULL" || [behind_gate $net] || [dict exists $avoided_parents [$parent getName]]} continue
    if {abs($arrival - $mean) > $window} continue
    set free [expr {$fanout_limit - [llength [signal_loads $net]]}]
    lassign [location [driver_of $net]] x y
    dict set candidates $name [list $free $x $y $arrival $parent]
  }
  puts $log "tree $root: [dict size $candidates] leaves within [expr {$window * 1e9}] ns of the mean"
  flush $log

  # The flops stand in their bins already. A released leaf with room within
  # ECO_LEAF_DISTANCE of a flop takes it. Otherwise a new leaf of this stage stands there: one within
  # ECO_LEAF_RADIUS that still has room, or a new one, a copy of the nearest candidate's
  # buffer on that candidate's parent (which must have room), so that its arrival follows
  # the candidate's. A new leaf stands at most ECO_LEAF_BRANCH from that candidate. Flops are
  # taken in rows by position, so that a new leaf serves neighbours, and each new leaf that
  # stands at its flops finally moves to the middle of them.
  set leaf_radius [expr {int($::env(ECO_LEAF_RADIUS) * 1000)}]
  set leaf_branch [expr {int($::env(ECO_LEAF_BRANCH) * 1000)}]
  set new_leaves 0
  set new_parents 0
  set leaf_sources {}
  set added_leaves {}
  set leaf_targets {}
  set leaf_flops {}
  set ordered {}
  foreach flop $flops {
    lassign [dict get $positions [$flop getName]] fx fy
    lappend ordered [list [expr {$fy / 20000}] $fx $flop]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops [lindex $entry 2]
  }
  foreach flop $flops {
    lassign [dict get $positions [$flop getName]] fx fy
    set best ""
    set best_distance 1e18
    set nearest ""
    set nearest_distance 1e18
    dict for {name entry} $candidates {
      lassign $entry free x y arrival parent
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      set own [dict exists $added_leaves $name]
      if {$distance < $nearest_distance && [llength [signal_loads $parent]] < $fanout_limit} {
        set nearest $name
        set nearest_distance $distance
      }
      if {$free <= 0} continue
      if {$own} {
        # a new leaf takes the flops near the position that it was made for
        lassign [dict get $leaf_targets $name] tx ty
        set distance [expr {abs($tx - $fx) + abs($ty - $fy)}]
      }
      if {$own ? $distance > $leaf_radius : $distance > $leaf_distance} continue
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq "" && ($nearest eq "" || $nearest_distance > $leaf_branch)} {
      # No parent with room near the flop: a new parent, a copy of a near candidate's parent
      # buffer on that buffer's own parent (which must have room), beside the flop, so that
      # the new leaves below it arrive as that candidate does.
      set pick ""
      set pick_distance 1e18
      dict for {name entry} $candidates {
        lassign $entry free x y arrival parent
        if {[dict exists $added_leaves $name]} continue
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance >= $pick_distance || $distance > $leaf_branch} continue
        set driver [driver_of $parent]
        if {$driver eq "NULL" || [is_clock_gate $driver]} continue
        set grand [leaf_parent $parent]
        if {$grand eq "NULL" || [llength [signal_loads $grand]] >= $fanout_limit} continue
        set pick $name
        set pick_distance $distance
      }
      if {$pick ne ""} {
        lassign [dict get $candidates $pick] free x y arrival parent
        set driver [driver_of $parent]
        set grand [leaf_parent $parent]
        set buffer [new_inst [[$driver getMaster] getName] "${prefix}clock_parent_[incr new_parents]_$clock_name"]
        set parent_net [new_net "${prefix}clock_parent_${new_parents}_${clock_name}_net"]
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            connect_pin $buffer [[$iterm getMTerm] getName] $grand
          } elseif {[$iterm isOutputSignal]} {
            connect_pin $buffer [[$iterm getMTerm] getName] $parent_net
          }
        }
        dict set positions [$buffer getName] [list $fx $fy]
        # the new leaf copies the candidate's leaf buffer, on the new parent
        set candidate_name "${prefix}clock_parent_${new_parents}_candidate"
        dict set candidates $candidate_name [list 0 $fx $fy $arrival $parent_net]
        dict set added_leaves $candidate_name [[driver_of [$block findNet $pick]] getName]
        dict set leaf_targets $candidate_name [list $fx $fy 0]
        dict set leaf_sources $candidate_name [[[driver_of [$block findNet $pick]] getMaster] getName]
        set nearest $candidate_name
        set nearest_distance 0
        puts $log [format "new parent %s on %s, copy of the parent of %s, %.0f um from the flop (%.3f ns)" \
          [$parent_net getName] [$grand getName] $pick [expr {$pick_distance / 1000.0}] [expr {$arrival * 1e9}]]
      }
    }
    if {$best eq ""} {
      if {$nearest eq ""} {
        eco_error "no leaf of $root can take [$flop getName]"
      }
      lassign [dict get $candidates $nearest] free x y arrival parent
      if {[dict exists $leaf_sources $nearest]} {
        set source_master [dict get $leaf_sources $nearest]
      } else {
        set source_master [[[driver_of [$block findNet $nearest]] getMaster] getName]
      }
      set buffer [new_inst $source_master "${prefix}clock_leaf_[incr new_leaves]_$clock_name"]
      set leaf [new_net "${prefix}clock_leaf_${new_leaves}_${clock_name}_net"]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          connect_pin $buffer [[$iterm getMTerm] getName] $parent
        } elseif {[$iterm isOutputSignal]} {
          connect_pin $buffer [[$iterm getMTerm] getName] $leaf
        }
      }
      # No further than ECO_LEAF_BRANCH from that leaf, so that the parent's new branch
      # stays short: beyond it the leaf stands on the way from that leaf to the flop.
      set px $fx
      set py $fy
      set clamped 0
      if {$nearest_distance > $leaf_branch} {
        set px [expr {int($x + ($fx - $x) * double($leaf_branch) / $nearest_distance)}]
        set py [expr {int($y + ($fy - $y) * double($leaf_branch) / $nearest_distance)}]
        set clamped 1
      }
      dict set positions [$buffer getName] [list $px $py]
      set best [$leaf getName]
      dict set added_leaves $best [$buffer getName]
      dict set leaf_targets $best [list $fx $fy $clamped]
      dict set candidates $best [list $fanout_limit $px $py $arrival $parent]
      puts $log [format "new leaf %s on %s, whose leaf %s lies %.0f um from the flop, placed %.0f um from that leaf (%.3f ns)" \
        $best [$parent getName] $nearest [expr {$nearest_distance / 1000.0}] \
        [expr {min($nearest_distance, $leaf_branch) / 1000.0}] [expr {$arrival * 1e9}]]
    }
    lassign [dict get $candidates $best] free x y arrival parent
    connect_pin $flop CLK [$block findNet $best]
    dict set candidates $best [list [expr {$free - 1}] $x $y $arrival $parent]
    if {[dict exists $added_leaves $best] && ![lindex [dict get $leaf_targets $best] 2]} {
      dict lappend leaf_flops $best $flop
    }
    puts $log [format "clock %s on %s (%.3f ns)" [$flop getName] $best [expr {$arrival * 1e9}]]
  }
  dict for {leaf members} $leaf_flops {
    set xs {}
    set ys {}
    foreach flop $members {
      lassign [dict get $positions [$flop getName]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set positions [dict get $added_leaves $leaf] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# Tie cells. Each tied pin got a tie cell of its own above; the tied pins of this patch are
# the reset pins of the new flops without a reset, and the flops of one clock leaf (at most
# ECO_FANOUT_LIMIT, beside their leaf) now share one tie cell of each value, as a tie cell
# may drive that many pins, in place of one tie cell for each flop.
set tie_groups {}
set tie_names {}
foreach inst $created_insts {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set net [pin_net $inst $output]
  set loads [signal_loads $net]
  if {[llength $loads] != 1} {
    eco_error "tie cell [$inst getName] drives [llength $loads] pins before the sharing"
  }
  set owner [[lindex $loads 0] getInst]
  set clock [$owner findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    set key "$master [$inst getName]"
  } else {
    set key "$master [[$clock getNet] getName]"
  }
  dict lappend tie_groups $key [list $inst $output [lindex $loads 0]]
}
set ties_removed 0
set destroyed {}
dict for {key members} $tie_groups {
  for {set first 0} {$first < [llength $members]} {incr first $fanout_limit} {
    set group [lrange $members $first [expr {$first + $fanout_limit - 1}]]
    lassign [lindex $group 0] keep keep_output
    set keep_net [pin_net $keep $keep_output]
    foreach member [lrange $group 1 end] {
      lassign $member tie output load
      set old [$load getNet]
      $load disconnect
      $load connect $keep_net
      dict lappend anchors [$keep getName] [[$load getInst] getName]
      dict unset created_nets [$old getName]
      dict set destroyed $tie 1
      dict unset positions [$tie getName]
      dict unset anchors [$tie getName]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr ties_removed
    }
  }
}
set kept_insts {}
foreach inst $created_insts {
  if {[dict exists $destroyed $inst]} continue
  lappend kept_insts $inst
}
set created_insts $kept_insts
puts $log "ties: [expr {$tie_count - $ties_removed}] tie cells serve the $tie_count tied pins"

# The flops stand in their bins beside their leaves now, so the new gates move again between them and
# their released neighbours.
set gates {}
foreach inst $created_insts {
  if {![dict exists $new_registers [$inst getName]] && ![string match ${prefix}clock_leaf_* [$inst getName]]
      && ![string match ${prefix}clock_parent_* [$inst getName]]} {
    lappend gates $inst
  }
}
spread_positions $gates

# Scan. New flops join a chain of their own clock: the chain is cut between two flops of
# that tree near the new flops, and the new flops enter in a path by location.
proc ::scan_source {inst} {
  set net [pin_net $inst SCD]
  if {$net eq "NULL"} {
    return "NULL"
  }
  return [driver_of $net]
}

proc ::clock_root_of {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set up [leaf_parent $net]
    if {$up eq "NULL"} {
      return [$net getName]
    }
    set net $up
  }
  return ""
}

if {[catch {
dict for {root flops} $clock_groups {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $positions [$flop getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tree [clock_root_of [lindex $flops 0]]

  # the link to cut: a flop of the same tree, not new, whose scan input comes from another
  # flop of that tree with no other load
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {[dict exists $new_registers [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL" || ![$inst isPlaced]} continue
    set source [scan_source $inst]
    if {$source eq "NULL" || [$source findITerm SCD] eq "NULL"} continue
    lassign [location $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance >= $best_distance} continue
    if {[clock_root_of $inst] ne $tree || [clock_root_of $source] ne $tree} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    eco_error "no scan link of the tree $tree near the new flops"
  }
  set chain_in [pin_net $best SCD]
  set enable [pin_net $best SCE]

  # path by location, nearest neighbour from the cut
  set order {}
  set left $flops
  lassign [location [driver_of $chain_in]] px py
  while {[llength $left]} {
    set pick 0
    set pick_distance 1e18
    set index 0
    foreach flop $left {
      lassign [dict get $positions [$flop getName]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $pick_distance} {
        set pick $index
        set pick_distance $distance
      }
      incr index
    }
    set flop [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $flop
    lassign [dict get $positions [$flop getName]] px py
  }

  set previous $chain_in
  foreach flop $order {
    connect_pin $flop SCD $previous
    connect_pin $flop SCE $enable
    set previous [pin_net $flop Q]
  }
  connect_pin $best SCD $previous
  puts $log "scan: [llength $order] flops of $tree between [[driver_of $chain_in] getName] and [$best getName]"
}

} message]} {
  puts $::errorInfo
  eco_error "scan: $message"
}

# The other new cells go to bins with room, after the flops.
set rest {}
foreach inst $created_insts {
  if {![dict exists $binned [$inst getName]]} {
    lappend rest $inst
  }
}
bin_place $rest
puts $log "$moved_targets of [llength $created_insts] new cells moved to a bin under [expr {$bin_limit * 100}]%"
global_connect

# The new loads hang on a few selects, resets and scan enables of up to 265 pins across the
# region, which the router cannot take unbuffered. They are buffered here, with every cell
# and net outside the change held, and the repair round times the result later.
proc ::pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
# A released cell on such a net stays free, since the buffers may take its pin, but keeps its
# size: one that the repair resized gets its master back.
set held {}
set on_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_set $net]} {
    $net setDoNotTouch 1
    lappend held $net
  } else {
    foreach iterm [$net getITerms] {
      dict set on_changed [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![dict exists $on_changed [$inst getName]]
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
# The new nets have no extraction, so the repair sees their wire from the placement; without
# this it takes wire-load models and leaves the long nets of the status word unbuffered.
estimate_parasitics -placement
repair_design -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [find_master [dict get $cells_before $name]]
    incr restored
  }
}
puts $log "repair_design: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than the release, $restored released cells given their size back"

# Released cells, the renamed registers among them, stay where they are.
set renamed_names {}
dict for {label names} [dict get $patch renamed_registers] {
  dict set renamed_names [dict get $names patched] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {([dict exists $cells_before [$inst getName]] || [dict exists $renamed_names [$inst getName]])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets that changed, and list the change for the repair round and the frozen
# comparison
set changes [open $::env(RESULTS_DIR)/6_eco_functional_changes.txt w]
set listed {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $changes [list new [$inst getName] [[$inst getMaster] getName]]
    dict set listed [$inst getName] 1
  }
}
foreach inst $endpoint_insts {
  if {![dict exists $listed [$inst getName]]} {
    puts $changes [list cell [$inst getName] [[$inst getMaster] getName]]
    dict set listed [$inst getName] 1
  }
}
dict for {name master} $removed {
  puts $changes [list removed $name $master]
}
dict for {label names} [dict get $patch renamed_registers] {
  puts $changes [list renamed [dict get $names released] [dict get $names patched]]
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_set $net]} continue
  incr rerouted
  puts $changes [list net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $changes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_functional.rpt

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
set line "ECO functional: cells added $added, removed [dict size $removed], nets rerouted $rerouted, new gates [dict size [dict get $patch gates]], new registers [dict size $new_registers]"
puts $line
puts $log $line
close $log

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  exit
}

set ::eco_stage functional
source [file join [file dirname [info script]] route_change.tcl]
