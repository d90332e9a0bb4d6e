# Edit of the top's second post-route round (make eco-top), against the sign-off extraction of
# the first round's layout: a driver whose load is near the specification's pin capacitance
# limit of 300 fF gives its farthest load to a new buffer beside it.
#
# The flow SDC's max capacitance of 0.25 pF leaves about 160 drivers over it that the
# resizer does not mend (partition pins and buffers on long nets), and the second round sizes
# cells only. On the 2.1 layout with the antenna diodes the sign-off run read one buffer at
# 322 fF (place17860, the template's window bit 16 to two partitions, with the wire to the
# farther partition about 700 um), so a driver above ECO_CAP_THRESHOLD (0.28 pF, 20 fF below
# the limit for the rerouted wire) is split here. The farthest load that is not a diode moves
# to a sg13g2_buf_4 at the driver, with the antenna diodes named after that load
# (antenna_diodes.tcl), which would otherwise keep the wire to it on the driver's net.
# The round's timer reads more drivers above the threshold than the sign-off run does, all
# of them long nets, and each gets its split. Partition pins and clock
# nets are left as they are.
# Runs inside eco.tcl, after global_route -start_incremental.

proc ::eco_cap_location {iterm} {
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] px py
  }
  return [list $px $py]
}

set cap_threshold [expr {[info exists ::env(ECO_CAP_THRESHOLD)] ? $::env(ECO_CAP_THRESHOLD) : 0.28}]
with_output_to_variable cap_text {report_check_types -scenes slow -max_capacitance -violators}
set cap_split 0
set block [ord::get_db_block]
foreach line [split $cap_text "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set pin_name [lindex $line 0]
  set cap [lindex $line 2]
  if {![string is double -strict $cap]} {
    utl::error FLW 980 "Unread capacitance line: $line"
  }
  if {$cap <= $cap_threshold} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    # A partition pin or a port: no driver that a buffer can relieve here.
    utl::warn FLW 981 "$pin_name: [format %.3f $cap] pF, not an instance pin; left as it is."
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  if {[$driver getInst] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    utl::warn FLW 981 "$pin_name: [format %.3f $cap] pF on a block's pin; left as it is."
    continue
  }
  set net [$driver getNet]
  # The clock trees are balanced and stay as they are: a net of the clock tree (signal type
  # CLOCK, or named as the tree builder and the top's partition clock tree name theirs) is
  # left out.
  if {[$net getSigType] eq "CLOCK" || [string match -nocase "*clk*" [$net getName]] ||
      [string match -nocase "*clock*" [$net getName]]} {
    utl::warn FLW 981 "$pin_name: [format %.3f $cap] pF on the clock net [$net getName]; left as it is."
    continue
  }
  lassign [::eco_cap_location $driver] dx dy
  set farthest ""
  set distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [::eco_cap_location $iterm] lx ly
    set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$d > $distance} {
      set distance $d
      set farthest $iterm
    }
  }
  if {$farthest eq ""} {
    utl::warn FLW 981 "$pin_name: [format %.3f $cap] pF with no load to move; left as it is."
    continue
  }
  set moved [list $farthest]
  set diode_name "ANTENNA_EDGE_[regsub -all {[^A-Za-z0-9_]} "[[$farthest getInst] getName]_[[$farthest getMTerm] getName]" _]"
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {$inst_name eq $diode_name || [string match "${diode_name}_*" $inst_name]} {
      lappend moved $iterm
    }
  }
  set pins [lmap iterm $moved {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set name "eco_cap_$cap_split"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] -buffer_name $name \
    -net_name "${name}_net"
  utl::info FLW 982 "[$net getName]: [format %.3f $cap] pF at $pin_name, $name (sg13g2_buf_4) takes\
    [[$farthest getInst] getName]/[[$farthest getMTerm] getName] [format %.0f [ord::dbu_to_microns $distance]] um away,\
    with [expr {[llength $moved] - 1}] antenna diodes."
  incr cap_split
}
utl::info FLW 983 "Capacitance split: $cap_split drivers over [format %.3f $cap_threshold] pF."
