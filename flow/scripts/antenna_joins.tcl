# Edge antenna diodes that the router joins to their pin only over a high metal, and their
# move to the pin's side.
#
# A diode counts for a gate only from the metal layer that joins them (the GDS antenna check,
# scripts/antenna/check_antenna_gds.sh). On the routed top of the first 2.1 diode layout, most
# diodes within 10 um of their pin were joined through Metal2 or Metal3, and most of those
# 20 um or more away through Metal4 or Metal5, which left a gate inside a partition at 713
# against the limit of 200 under the top's Metal3 and Metal4. The legalizer had put those
# diodes at the nearest free site, up to 60 um away where the cells stand dense.
#
# ::write_diode_pins writes the pins of each net that holds an ANTENNA_EDGE diode, for
# scripts/antenna/diode_joins.py, which reads the routed DEF and names the layer that joins
# each diode to its pin. ::place_diode_beside moves a diode into the row of its pin, or a
# row next to it, as close as the rows allow, and shifts the cells of that row aside by the
# diode's width where no free site is there; the shifted cells keep their row and order.
# The caller reroutes the nets whose pins moved.

source [file join [file dirname [info script]] antenna_diodes.tcl]

proc ::write_diode_pins {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set seen {}
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_EDGE_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    puts $out "NET [$net getName]"
    foreach iterm [$net getITerms] {
      set pin_inst [$iterm getInst]
      set layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set tech_layer [$shape getTechLayer]
          if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
            set layer [$tech_layer getName]
          }
        }
      }
      if {$layer eq ""} {
        utl::error FLW 975 "[$pin_inst getName]/[[$iterm getMTerm] getName]: no pin shape on a routing layer."
      }
      set box [$iterm getBBox]
      set direction [expr {[$iterm isInputSignal] ? "in" : ([$iterm isOutputSignal] ? "out" : "other")}]
      puts $out [format "PIN %s %s %s %d %d %s %s %d %d %d %d %s" [$pin_inst getName] \
        [[$iterm getMTerm] getName] [[$pin_inst getMaster] getName] [[$pin_inst getMaster] isBlock] \
        [::is_diode $pin_inst] $direction $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [::edge_diode_name $iterm]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out [format "PORT %s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  close $out
}

# The pin that a diode protects: the pin on its net whose diode name the diode's name is, or
# extends with a suffix (antenna_diodes.tcl), the longest such.
proc ::diode_target {diode} {
  set net [[$diode findITerm A] getNet]
  set best ""
  set best_length -1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $diode} {
      continue
    }
    set name [::edge_diode_name $iterm]
    if {([$diode getName] eq $name || [string match "${name}_*" [$diode getName]]) &&
        [string length $name] > $best_length} {
      set best $iterm
      set best_length [string length $name]
    }
  }
  return $best
}

# Rows and what stands in them: ::beside_rows is a list of {y_min y_max x_min x_max site_width
# orient}, and ::beside_cells a dict from row index to a sorted list of {x_min x_max inst}.
# Fillers are removed before; any other placed instance of a row counts. One that is not
# PLACED (FIRM, LOCKED, FIXED), or has a pin on a clock net, is a wall that no shift moves: a
# clock net routed again loses its non-default rule where the router finds congestion, and a
# trial that shifted clock cells rerouted the clock root so.
proc ::beside_rows_init {} {
  set block [ord::get_db_block]
  set ::beside_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::beside_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::beside_cells [dict create]
  set ::beside_walls [dict create]
  set index 0
  foreach row $::beside_rows {
    dict set ::beside_cells $index {}
    incr index
  }
  # Rows by their lower edge, for the lookup of an instance's row
  set ::beside_by_y [dict create]
  set index 0
  foreach row $::beside_rows {
    dict lappend ::beside_by_y [lindex $row 0] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set row [::beside_row_of [$box xMin] [$box yMin] [$box xMax]]
    if {$row < 0} {
      utl::error FLW 976 "[$inst getName] stands in no row."
    }
    dict lappend ::beside_cells $row [list [$box xMin] [$box xMax] $inst]
    if {[$inst getPlacementStatus] ne "PLACED" || [::on_clock_net $inst]} {
      dict set ::beside_walls $inst 1
    }
  }
  dict for {row cells} $::beside_cells {
    dict set ::beside_cells $row [lsort -integer -index 0 $cells]
  }
}

proc ::on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc ::beside_row_of {x_min y_min x_max} {
  if {![dict exists $::beside_by_y $y_min]} {
    return -1
  }
  foreach index [dict get $::beside_by_y $y_min] {
    lassign [lindex $::beside_rows $index] row_y0 row_y1 row_x0 row_x1
    if {$x_min >= $row_x0 && $x_max <= $row_x1} {
      return $index
    }
  }
  return -1
}

# The shifts that free [x, x + width) in a row: cells whose centre lies right of the gap's
# centre move right, the others left, each only as far as the one before it pushes it.
# Returns {cost moves} with moves a list of {inst new_x_min}, or {} where a wall or the row's
# end stops a shift.
proc ::beside_shifts {row x width} {
  lassign [lindex $::beside_rows $row] row_y0 row_y1 row_x0 row_x1
  if {$x < $row_x0 || $x + $width > $row_x1} {
    return {}
  }
  set cells [dict get $::beside_cells $row]
  set middle [expr {$x + $width / 2.0}]
  set right {}
  set left {}
  foreach cell $cells {
    lassign $cell cell_x0 cell_x1 inst
    if {($cell_x0 + $cell_x1) / 2.0 >= $middle} {
      lappend right $cell
    } else {
      set left [linsert $left 0 $cell]
    }
  }
  set moves {}
  set cost 0
  set edge [expr {$x + $width}]
  foreach cell $right {
    lassign $cell cell_x0 cell_x1 inst
    if {$cell_x0 >= $edge} {
      break
    }
    if {[dict exists $::beside_walls $inst]} {
      return {}
    }
    set shift [expr {$edge - $cell_x0}]
    if {$cell_x1 + $shift > $row_x1} {
      return {}
    }
    lappend moves [list $inst [expr {$cell_x0 + $shift}]]
    incr cost $shift
    set edge [expr {$cell_x1 + $shift}]
  }
  set edge $x
  foreach cell $left {
    lassign $cell cell_x0 cell_x1 inst
    if {$cell_x1 <= $edge} {
      break
    }
    if {[dict exists $::beside_walls $inst]} {
      return {}
    }
    set shift [expr {$cell_x1 - $edge}]
    if {$cell_x0 - $shift < $row_x0} {
      return {}
    }
    lappend moves [list $inst [expr {$cell_x0 - $shift}]]
    incr cost $shift
    set edge [expr {$cell_x0 - $shift}]
  }
  return [list $cost $moves]
}

# Moves a diode beside its pin: the rows whose centre lies within row_reach rows of the pin
# are tried, each at the site nearest the pin that the row holds, and the one with the least
# distance plus shift wins, if the diode's centre then lies within max_distance microns of the
# pin's. Returns {distance shift cells_moved} in microns, or {} where no row within reach has
# room; the diode then stays where it stood.
proc ::place_diode_beside {diode target row_reach max_distance} {
  set max_distance [ord::microns_to_dbu $max_distance]
  set width [[$diode getMaster] getWidth]
  set height [[$diode getMaster] getHeight]
  set box [$target getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The diode leaves its row first
  set diode_box [$diode getBBox]
  set old_row [::beside_row_of [$diode_box xMin] [$diode_box yMin] [$diode_box xMax]]
  if {$old_row >= 0} {
    set kept {}
    foreach cell [dict get $::beside_cells $old_row] {
      if {[lindex $cell 2] ne $diode} {
        lappend kept $cell
      }
    }
    dict set ::beside_cells $old_row $kept
  }

  set best {}
  set index 0
  foreach row $::beside_rows {
    lassign $row row_y0 row_y1 row_x0 row_x1 site orient
    set row_centre [expr {($row_y0 + $row_y1) / 2}]
    if {abs($row_centre - $target_y) > $row_reach * $height + $height / 2} {
      incr index
      continue
    }
    # The site nearest the pin, the diode centred on it where the row allows
    set x [expr {$target_x - $width / 2}]
    set x [expr {max($row_x0, min($row_x1 - $width, $x))}]
    set x [expr {$row_x0 + (($x - $row_x0 + $site / 2) / $site) * $site}]
    if {$x + $width > $row_x1} {
      set x [expr {$x - $site}]
    }
    set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_centre - $target_y)}]
    if {$distance <= $max_distance} {
      set shifts [::beside_shifts $index $x $width]
    } else {
      set shifts {}
    }
    if {$shifts ne {}} {
      lassign $shifts shift moves
      set cost [expr {$distance + $shift}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $x $orient $distance $shift $moves]
      }
    }
    incr index
  }
  if {$best eq {}} {
    # No room: the diode goes back into its row where it stood
    if {$old_row >= 0} {
      dict lappend ::beside_cells $old_row [list [$diode_box xMin] [$diode_box xMax] $diode]
      dict set ::beside_cells $old_row [lsort -integer -index 0 [dict get $::beside_cells $old_row]]
    }
    return {}
  }
  lassign $best cost row x orient distance shift moves
  lassign [lindex $::beside_rows $row] row_y0
  foreach move $moves {
    lassign $move inst new_x
    $inst setLocation $new_x [lindex [$inst getLocation] 1]
  }
  $diode setOrient $orient
  $diode setLocation $x $row_y0
  $diode setPlacementStatus PLACED
  # The row's list again, from where its cells now stand
  set cells {}
  foreach cell [dict get $::beside_cells $row] {
    set cell_box [[lindex $cell 2] getBBox]
    lappend cells [list [$cell_box xMin] [$cell_box xMax] [lindex $cell 2]]
  }
  lappend cells [list $x [expr {$x + $width}] $diode]
  dict set ::beside_cells $row [lsort -integer -index 0 $cells]
  return [list [ord::dbu_to_microns $distance] [ord::dbu_to_microns $shift] [llength $moves]]
}
