# Placement gate: constraints, macros and supplies

set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints, unclocked registers, loops
tee -quiet -variable setup_log {
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
}
foreach line [split $setup_log "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# The flow SDC is read again on its own, because the SDC written by earlier stages has
# already dropped every object that matched nothing.
tee -quiet -variable sdc_log {
  if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    puts "Error: $message"
  }
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no valid objects|error} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}

# Macros: placed, on the grid, inside the core, clear of each other's halo
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] - $halo_x < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo_x &&
        [$box yMin] - $halo_y < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo_y} {
      lappend failures "macro $name and its halo overlap [$other getName]"
    }
  }
}

# Every supply pin is on a supply net of its own kind. Cells added since the grid was built
# are connected first, as the later stages would do.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The grid of each supply is connected. Cells are not yet on their rows, so only the grid
# itself is traced here.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set error_file $::env(REPORTS_DIR)/power_grid_[$net getName].rpt
    if {[catch {check_power_grid -net [$net getName] -floorplanning -error_file $error_file} message]} {
      lappend failures "power grid of [$net getName]: $message"
    }
  }
}

# Each macro supply pin has a grid via landing on its own layer.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$sbox getTechVia]
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[[$via getBottomLayer] getName] in $pin_layers &&
            [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no grid via"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL: and [expr {[llength $failures] - 50}] more"
  }
  utl::error FLW 920 "[llength $failures] placement gate failures."
}
utl::info FLW 921 "Placement gate passed: constraints, [llength $macros] macros and supplies."
