# Floorplan and scan targets of one level, checked on its placed database
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL, CHECK_DB (.odb or .def),
# CHECK_CONFIG (the level's config.mk) and, for a DEF, CHECK_LEFS.

set level $::env(CHECK_LEVEL)
set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
}

# Targets
set halo_tolerance 0.5
switch $level {
  aperture_channel {
    set target_utilization 52.0
    set top_layer Metal5
    set chain_ports {0 1 2 3}
    set halo {40 40}
    set edges {
      west {ap_*}
      east {clk_core rst_n test_mode scan_en scan_in* scan_out* soft_* fold_* template_* search_*
            result_* offset_* cfg_*}
    }
  }
  lamoille_bc {
    set target_utilization 54.0
    set top_layer TopMetal1
    set chain_ports {16 17 18 19}
    set halo {10 10}
    set edges {
      west {ap0_* ap1_* ap2_* ap3_*}
      east {out_* clk_a clk_b scan_clk rst_n}
      north {aclk aresetn s_axil_*}
      south {test_mode scan_en scan_in* scan_out*}
    }
  }
  default {
    error "CHECK_LEVEL must be aperture_channel or lamoille_bc, not $level."
  }
}
set utilization_tolerance 1.0

# Flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} [list MAX_ROUTING_LAYER $top_layer MACRO_PLACE_HALO $halo] {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "setting $name is [dict get $settings $name], expected $expected"
  }
}

# Database
set path $::env(CHECK_DB)
if {![file exists $path]} {
  error "Database $path does not exist."
}
if {[file extension $path] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $path
} else {
  read_db $path
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Macros and their keep-outs
lassign $halo halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lappend keepouts [list $inst \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
}
# Cells count only once they are legalized, since global placement leaves them off the rows.
set row_heights [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_heights $y 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    if {![dict exists $row_heights $y]} {
      set legalized 0
      break
    }
  }
}
if {!$legalized} {
  lappend notes "cells not legalized yet, so keep-outs are checked by rows and blockages"
}

foreach keepout $keepouts {
  lassign $keepout inst x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the keep-out of [$inst getName] has no placement blockage"
  }
  if {!$legalized} {
    continue
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    lassign [$other getLocation] x y
    if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
      fail "cell [$other getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# Macro arrangement
set by_y {}
foreach inst $macros {
  lappend by_y [list [[$inst getBBox] yMin] $inst]
}
set by_y [lmap item [lsort -integer -index 0 $by_y] {lindex $item 1}]
if {$level eq "aperture_channel"} {
  if {[llength $macros] != 2} {
    fail "expected 2 SRAMs, found [llength $macros]"
  } else {
    foreach inst $by_y orientation {MX R0} side {south north} {
      if {[$inst getOrient] ne $orientation} {
        fail "$side SRAM [$inst getName] is in [$inst getOrient], expected $orientation"
      }
      if {[[$inst getBBox] xMin] != [$core xMin]} {
        fail "$side SRAM [$inst getName] is not at the west end of the core"
      }
    }
    set south [[lindex $by_y 0] getBBox]
    set north [[lindex $by_y 1] getBBox]
    if {[$south yMin] != [$core yMin] || [$north yMax] != [$core yMax]} {
      fail "the SRAMs do not lie along the south and north edges of the core"
    }
    lappend notes "SRAM channel [format %.1f [um [expr {[$north yMin] - [$south yMax]}]]] um"
  }
} else {
  if {[llength $macros] != 4} {
    fail "expected 4 partitions, found [llength $macros]"
  }
  foreach inst $by_y expected {u_channel0 u_channel1 u_channel2 u_channel3} {
    if {$inst ne "" && [$inst getName] ne $expected} {
      fail "partition [$inst getName] is where $expected belongs, south to north"
    }
  }
  for {set i 1} {$i < [llength $by_y]} {incr i} {
    set gap [expr {[[[lindex $by_y $i] getBBox] yMin] - [[[lindex $by_y [expr {$i - 1}]] getBBox] yMax]}]
    if {[um $gap] > 20.0} {
      fail "channel of [um $gap] um between partitions, at most 20 um"
    }
  }
}

# Utilization of the standard-cell area. Synthesis buffers are removed at the floorplan, so
# every buffer left is a port, repair or clock buffer and does not count.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] &&
      ![string match sg13g2_dlygate* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach keepout $keepouts {
  lassign $keepout inst x0 y0 x1 y1
  set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is %.1f points from the target %.0f%%, more than %.1f" \
    $utilization [expr {abs($utilization - $target_utilization)}] $target_utilization $utilization_tolerance]
}
lappend notes [format "utilization %.1f%%" $utilization]

# Pin edges and layers
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set actual [dict create \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {$edge eq ""} {
    fail "port $name belongs to no edge"
  } elseif {![dict get $actual $edge]} {
    fail "port $name is not on the $edge edge"
  }
  if {[$layer getRoutingLevel] > $top_level} {
    fail "port $name is on [$layer getName], above $top_layer"
  }
}

# Scan chains, traced from each scan_in port through SCD and Q to its scan_out port
proc buffer_output {inst} {
  if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
      [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
    return [$inst findITerm X]
  }
  return ""
}

# Returns the SCD pins and output ports that a net reaches, through buffers.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq "" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [buffer_output $inst] ne ""} {
        lappend pending [[buffer_output $inst] getNet]
      }
    }
  }
  return $found
}

set chains 0
foreach port $chain_ports {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out "scan_out\[$port\]"
  if {$scan_in eq "NULL" || $scan_in eq ""} {
    fail "port scan_in\[$port\] is missing"
    continue
  }
  set length 0
  set loads [scan_loads [$scan_in getNet]]
  set ended 0
  while {!$ended} {
    set next ""
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port" && $object eq $scan_out} {
        set ended 1
      } elseif {$kind eq "flop"} {
        set next $object
      }
    }
    if {$ended || $next eq "" || $length > 100000} {
      break
    }
    incr length
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  if {!$ended || $length == 0} {
    fail "scan chain from scan_in\[$port\] does not reach $scan_out through scan flops"
  } else {
    incr chains
    lappend notes "chain $port: $length flops"
  }
}
if {$chains != [llength $chain_ports]} {
  fail "$chains scan chains traced, expected [llength $chain_ports]"
}

# Scan ports of the partitions, which the top only passes through
if {$level eq "lamoille_bc"} {
  for {set port 0} {$port < 16} {incr port} {
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || $bterm eq "" || [$bterm getNet] eq "NULL" ||
          [llength [[$bterm getNet] getITerms]] == 0} {
        fail "port $name connects to nothing"
      }
    }
  }
}

puts "$level: [join $notes {, }]"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "$level: floorplan check failed with [llength $failures] findings."
  exit 1
}
puts "$level: floorplan check passed."
