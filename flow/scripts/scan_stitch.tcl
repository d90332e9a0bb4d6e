# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : {}}]
set own_chain_clock [expr {[info exists ::env(SCAN_OWN_CHAIN_CLOCK)] ? $::env(SCAN_OWN_CHAIN_CLOCK) : ""}]

# Scan flops, less the excluded ones
set flops {}
set excluded_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCD] eq ""} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend flops $inst
  } else {
    lappend excluded_flops $inst
  }
}

# Excluded flops were swapped too, so their scan inputs are tied low by a tie cell beside each.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
foreach inst $excluded_flops {
  set tie [odb::dbInst_create $block $tie_master "scan_tie_[$inst getId]"]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_tie_net_[$inst getId]"]
  [$tie findITerm L_LO] connect $net
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
if {[llength $excluded_flops] > 0} {
  global_connect
}

# Flops of the own-chain clock go on the last chain alone.
set groups {}
set others $flops
if {$own_chain_clock ne ""} {
  set own_names {}
  foreach cell [all_registers -clock [get_clocks $own_chain_clock] -cells] {
    dict set own_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set own {}
  set others {}
  foreach inst $flops {
    if {[dict exists $own_names [$inst getName]]} {
      lappend own $inst
    } else {
      lappend others $inst
    }
  }
  set strip_count [expr {$chain_count - 1}]
} else {
  set strip_count $chain_count
}

# The remaining flops are cut into upright strips of equal count, west to east.
set by_x {}
foreach inst $others {
  lassign [$inst getLocation] x y
  lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set per_strip [expr {int(ceil([llength $by_x] / double($strip_count)))}]
for {set i 0} {$i < $strip_count} {incr i} {
  lappend groups [lrange $by_x [expr {$i * $per_strip}] [expr {($i + 1) * $per_strip - 1}]]
}
if {$own_chain_clock ne ""} {
  set own_group {}
  foreach inst $own {
    lassign [$inst getLocation] x y
    lappend own_group [list $x $y $inst]
  }
  lappend groups $own_group
}

# Each strip is walked in bands of four rows, alternating east and west, so hops stay short.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake_order {group band} {
  set keyed {}
  foreach item $group {
    lassign $item x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a flop that drives a port or matches SCAN_AVOID_LAST. Names are
# matched without the backslashes that escape their brackets.
proc last_allowed {inst avoid_last} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $avoid_last {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] == 0}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan ports get a buffer of their own beside the pin, since a chain stitched after the
# floorplan would otherwise join the port straight to a flop.
proc port_buffer {block bterm from_net to_net} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "scan_port_buf_[$bterm getId]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $to_net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 910 "Scan port $name is missing."
  }
  return $bterm
}

set enable_net [[port_net $block scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [snake_order [lindex $groups $chain] $band]
  if {[llength $order] == 0} {
    utl::error FLW 911 "Scan chain $chain has no flops."
  }

  # Move an allowed flop to the end of the chain
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {[last_allowed [lindex $order $i] $avoid_last]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 912 "Scan chain $chain has no flop that may end it."
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

  # Stitch scan_in through every flop's Q to the next SCD
  set port [expr {$first_port + $chain}]
  set in_port [port_net $block "scan_in\[$port\]"]
  set net [odb::dbNet_create $block "scan_in_buffered_$port"]
  port_buffer $block $in_port [$in_port getNet] $net
  foreach inst $order {
    connect_pin $inst SCE $enable_net
    connect_pin $inst SCD $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out moves from its tie cell to the last Q
  set out_port [port_net $block "scan_out\[$port\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_buffered_$port"]
  $out_port connect $out_net
  port_buffer $block $out_port $net $out_net
  if {$old_net ne "NULL" && $old_net ne ""} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $chain scan_in\[$port\] -> scan_out\[$port\] [llength $order] flops, last [[lindex $order end] getName]"
  utl::info FLW 913 "Scan chain $chain: [llength $order] flops."
}
close $report
