# Timing and electrical ECO on a routed database, against the sign-off parasitics

proc ::cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Each signal net with its pins, their cells and where those stand. A net whose entry
# changes has lost, gained or moved a pin, so its old wiring no longer fits.
proc ::net_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc ::report_eco_state {report label added resized rerouted} {
  set channel [open $report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    with_output_to_variable cap_text [list report_check_types -scenes $corner -max_capacitance -violators]
    with_output_to_variable slew_text [list report_check_types -scenes $corner -max_slew -violators]
    with_output_to_variable fanout_text [list report_check_types -scenes $corner -max_fanout -violators]
    set line [format "ECO %-6s %-4s setup %7.3f ns  hold %7.3f ns  max cap %d  max slew %d  max fanout %d  cells added %d resized %d  nets rerouted %d" \
      $label $corner $setup $hold [regexp -all {VIOLATED} $cap_text] [regexp -all {VIOLATED} $slew_text] \
      [regexp -all {VIOLATED} $fanout_text] $added $resized $rerouted]
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes slow -fields {cap slew fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes fast -fields {cap slew fanout} >> $report
}

set report $::env(REPORTS_DIR)/6_eco.rpt
file delete $report

# Corners and parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# The SDC measures the registers' mean clock arrival when it is read and counts the port
# budgets from it, so the sign-off parasitics must be in place first.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

report_eco_state $report before 0 0 0

# Repair
set block [ord::get_db_block]
remove_fillers
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
global_route -start_incremental

# Edits by hand for what the resizer would mend badly or not at all
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
  report_eco_state $report edits 0 0 0
}

# A pin swap drops the extracted parasitics of both nets, and the resizer counts the lost wire
# as a gain, so swaps are left out. Sizing keeps them.
# The repair times a buffer's new net without wire (EST-0027). With buffering by length and
# the smallest buffers allowed, one round put a buf_1 on the template's read select (0.8 ns)
# and left buffers driving 427 fF, so the ECO buffers for load and fanout only, with
# buf_4 and larger, here and in the timing repair that follows. Delay cells serve hold only:
# the next round mended the same fanout with a sg13g2_dlygate4sd3_1 (1.2 ns on the select).
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
repair_design -verbose

# A later round sizes only, since the buffer move stopped (RSZ-0074) on a net that the round
# before had routed again.
set setup_args {}
if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
  lappend setup_args -sequence $::env(ECO_SETUP_SEQUENCE)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$setup_args -verbose
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# A diode beside each gate that the edits and the repair put on a net across a hardened edge
# (antenna_diodes.tcl); the diodes of the flow are found by name and kept
source [file join [file dirname [info script]] antenna_diodes.tcl]
::insert_edge_diodes $::env(ECO_FANOUT_LIMIT)

# Legalize the new and resized cells only
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets that changed
set rerouted 0
dict for {name pins} [net_snapshot $block] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  incr rerouted
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Until the final report extracts the new routing, a net that the repair made is timed without
# wire (EST-0027) and a net that it split keeps its old wire, so these figures are an estimate.
report_eco_state $report after $added $resized $rerouted

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 940 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
