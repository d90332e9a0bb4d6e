# The top's last post-route round: edge antenna diodes that the router joined to their pin
# only over Metal4 or higher are moved beside their pin, and their nets and those of the
# cells shifted for them are routed again (flow/scripts/antenna_joins.tcl).
#
# A diode protects a gate only from the layer that joins them. A partition's input pin lies
# on Metal3 and the top's wire reaches it there, so the diode at the pin must join through
# Metal3 or below, or the gates inside the partition carry the top's Metal3 and Metal4
# unprotected: that is the fault that the GDS antenna check found (713 against 200). The
# round moves the diodes of partition pins that are joined above Metal3; each round reads the
# joins again from the routed database (scripts/antenna/diode_joins.py), and a diode is moved
# once. Diodes on clock nets stay, since a clock net routed again can lose its non-default
# rule. Diodes of the top's own gates stay too: the GDS check found none of those gates over
# the limit, and a trial that moved them as well shifted twice the cells and rerouted over
# 2,000 nets, the clock root among them, and its global route had not ended after an hour.
# What is still joined above Metal3 at the end is listed in the report, gates included.
#
# Where ECO_ANTENNA_DIODES names a file, only the diodes listed there (one name a line, '#'
# starts a comment) are moved. Moving all 172 diodes joined above Metal3 on the 2.1 top passed
# the GDS antenna check, but the diodes and the shifted cells took the last free upright
# tracks beside the partitions, and nets through there were then routed around them, up to
# 1.5 mm long: one template driver read 352.5 fF against the limit of 300 fF at sign-off, and
# still 351.5 fF after a further round that split its load.
#
# Inputs: ECO_ODB (a routed, filled database), ECO_SDC_IN (its SDC, passed on unchanged),
# ECO_JOIN_ROUNDS, ECO_ANTENNA_DIODES (may be empty).

source [file join [file dirname [info script]] antenna_joins.tcl]

set report $::env(REPORTS_DIR)/6_eco_antenna.rpt
file delete $report
set project [file normalize [file join [file dirname [info script]] .. ..]]

read_db $::env(ECO_ODB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
remove_fillers

proc ::report_line {report text} {
  puts $text
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# The diodes joined above Metal3 in the database as it stands
proc ::diodes_joined_high {report project tag} {
  set folder $::env(RESULTS_DIR)/antenna_joins
  file mkdir $folder
  set def $folder/$tag.def
  write_def $def
  ::write_diode_pins $folder/$tag.pins
  if {[catch {exec python3 $project/scripts/antenna/diode_joins.py $folder/$tag.pins $def \
      $folder/$tag.joins --over Metal3} summary]} {
    utl::error FLW 977 "diode_joins.py failed: $summary"
  }
  file delete $def
  ::report_line $report "Edge diode joins, $tag:\n$summary"
  set channel [open $folder/$tag.joins.over]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

# Each signal net with its pins and where their cells stand (as in eco.tcl)
proc ::pin_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set listed {}
if {[info exists ::env(ECO_ANTENNA_DIODES)] && $::env(ECO_ANTENNA_DIODES) ne ""} {
  set channel [open $::env(ECO_ANTENNA_DIODES)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
      continue
    }
    if {[$block findInst $line] eq "NULL"} {
      utl::error FLW 995 "$::env(ECO_ANTENNA_DIODES): no instance $line."
    }
    dict set listed $line 1
  }
  close $channel
  if {[dict size $listed] == 0} {
    utl::error FLW 996 "$::env(ECO_ANTENNA_DIODES) names no diode."
  }
  ::report_line $report "Diodes that may move: [dict keys $listed] ($::env(ECO_ANTENNA_DIODES))"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set moved_before {}
for {set round 1} {$round <= $::env(ECO_JOIN_ROUNDS)} {incr round} {
  set names {}
  set kept_clock 0
  set kept_gate 0
  set kept_unlisted 0
  foreach name [::diodes_joined_high $report $project "round$round"] {
    if {[dict exists $moved_before $name]} {
      continue
    }
    set diode [$block findInst $name]
    set target [::diode_target $diode]
    if {$target eq ""} {
      utl::error FLW 978 "$name: no pin that it protects."
    }
    if {[dict size $listed] > 0 && ![dict exists $listed $name]} {
      incr kept_unlisted
    } elseif {[[[$diode findITerm A] getNet] getSigType] eq "CLOCK"} {
      incr kept_clock
    } elseif {![[[$target getInst] getMaster] isBlock]} {
      incr kept_gate
    } else {
      lappend names $name
    }
  }
  ::report_line $report "Round $round: left as they are, $kept_clock on clock nets, $kept_gate at gates of the top and $kept_unlisted not listed."

  if {$names eq {}} {
    ::report_line $report "Round $round: no diode to move."
    break
  }
  set nets_before [::pin_snapshot $block]
  global_route -start_incremental
  ::beside_rows_init
  set moved 0
  set stayed {}
  set distances {}
  set shifted 0
  foreach name $names {
    dict set moved_before $name 1
    set diode [$block findInst $name]
    set target [::diode_target $diode]
    # A partition's pin lies 10 um behind the halo, and the row may be up to four rows off.
    # Of the diodes that the flow put 10 to 20 um from a partition pin, 95% were joined
    # through Metal3; of those 20 to 30 um away, 60%.
    set result [::place_diode_beside $diode $target 4 25]
    if {$result eq {}} {
      lappend stayed $name
      continue
    }
    incr moved
    lappend distances [lindex $result 0]
    incr shifted [lindex $result 2]
  }
  check_placement -verbose
  global_connect
  set rerouted 0
  dict for {net_name pins} [::pin_snapshot $block] {
    if {[dict exists $nets_before $net_name] && [dict get $nets_before $net_name] eq $pins} {
      continue
    }
    incr rerouted
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set mean [expr {$moved ? [tcl::mathop::+ {*}$distances] / $moved : 0}]
  ::report_line $report [format "Round %d: %d diodes at partition pins joined above Metal3, %d moved (mean distance to the pin %.1f um, largest %.1f um), %d cells shifted, %d nets routed again; no room within reach for %d: %s" \
    $round [llength $names] $moved $mean [expr {$moved ? [tcl::mathfunc::max {*}$distances] : 0}] \
    $shifted $rerouted [llength $stayed] $stayed]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna_antennas.log
if {![design_is_routed]} {
  utl::error FLW 979 "The antenna round left unrouted nets."
}
set left [::diodes_joined_high $report $project final]
::report_line $report "Still joined above Metal3 after the round: [llength $left]"
foreach name $left {
  ::report_line $report "  $name"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC_IN) $::env(RESULTS_DIR)/6_1_fill.sdc
