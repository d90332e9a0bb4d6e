# Repair round of the functional ECO, timed with the sign-off extraction of the patched,
# routed database. Cells and nets outside the change are held with dont_touch, so only the
# new logic and the nets that gained pins are sized, buffered or padded for hold.

proc ::report_state {report label} {
  set channel [open $report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    with_output_to_variable cap_text [list report_check_types -scenes $corner -max_capacitance -violators]
    with_output_to_variable slew_text [list report_check_types -scenes $corner -max_slew -violators]
    with_output_to_variable fanout_text [list report_check_types -scenes $corner -max_fanout -violators]
    set line [format "ECO repair %-6s %-4s setup %7.3f ns  hold %7.3f ns  max cap %d  max slew %d  max fanout %d" \
      $label $corner $setup $hold [regexp -all {VIOLATED} $cap_text] [regexp -all {VIOLATED} $slew_text] \
      [regexp -all {VIOLATED} $fanout_text]]
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes slow -fields {cap slew fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes fast -fields {cap slew fanout} >> $report
}

set report $::env(REPORTS_DIR)/6_eco_repair.rpt
file delete $report

# Corners, parasitics and constraints
source [file join [file dirname [info script]] session.tcl]

# The change, as the functional stage listed it
set block [ord::get_db_block]
set changed_cells {}
set changed_nets {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  lassign $line kind name
  if {$kind in {new cell}} {
    dict set changed_cells $name 1
  } elseif {$kind eq "net"} {
    dict set changed_nets $name 1
  }
}
close $changes

# Fill comes out first, since held cells cannot be removed.
remove_fillers

# A released cell on a changed net stays free, since a buffer may take its pin, but keeps its
# size: one that the repair resizes gets its master back before legalization.
set held_nets {}
set on_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $changed_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set on_changed [[$iterm getInst] getName] 1
    }
  } else {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
set kept_size {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed_cells $name] || [$inst isDoNotTouch]} continue
  if {[dict exists $on_changed $name]} {
    dict set kept_size $name [[$inst getMaster] getName]
    continue
  }
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
puts "held [llength $held_cells] cells and [llength $held_nets] nets; [dict size $changed_cells] cells and [dict size $changed_nets] nets may change"

report_state $report before

# With the extraction alone the resizer has no estimate for the nets that it makes, and it
# could not buffer the long nets of the change (RSZ-0075 makeBufferedNet failed, 194
# capacitance misses left). The repair therefore works on placement estimates of every net;
# the extraction after routing judges it. (Reading the extraction again over the estimates
# stops with EST-0104, inconsistent parasitics state.)
estimate_parasitics -placement

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
  }
  dict set nets_before [$net getName] [lsort $pins]
}
global_route -start_incremental

# Buffers of buf_4 and larger for load and fanout, delay cells for hold only, as in the
# release-1.0 round
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
# The estimates saw less wire than the routing made (8 capacitance misses found where the
# extraction has 194, slews of 3.3 ns on nets that the estimate passed), so the new nets are
# buffered by length as well, and slew and capacitance are repaired with a margin.
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin $::env(ECO_DESIGN_MARGIN) \
  -cap_margin $::env(ECO_DESIGN_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set restored 0
dict for {name master} $kept_size {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "released cells given their size back: $restored"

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
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# Until the final report extracts the new wires, nets that the repair made are timed without
# wire, so these figures are an estimate.
report_state $report after
set line "ECO repair: cells added $added, resized $resized, nets rerouted $rerouted"
puts $line
set channel [open $report a]
puts $channel $line
close $channel

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set ::eco_stage repair
source [file join [file dirname [info script]] route_change.tcl]
