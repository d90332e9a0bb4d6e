# After the clock tree: read the SDC again with the tree built, so that the port budgets
# count from the registers' mean clock arrival, then repair setup and hold.

# The tree builder takes each clock gate for a macro. On the clk_a and clk_b roots it pads
# the way to the mux gates with a chain of delay buffers (1 ns at the slow corner) and puts
# two buffers of its own ahead of them (0.3 ns and a millimetre of port wire). Those roots
# reach only the mux gates and, through their own register tree, the mux's registers, so
# every buffer on them but that register tree's is taken out and its loads driven from the
# net ahead of it. The register tree's root buffer then goes beside the clock pin.
proc ::bypass_root_buffers {block root} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "delaybuf_*_$root" $name] && ![string match "clkbuf_*_$root" $name]} {
      continue
    }
    if {[string match "clkbuf_regs_*" $name]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  return $removed
}

# Stacks the given cells upright, 12 um east of the point x, y, for legalization.
proc ::move_beside {block inst_list x y} {
  set step [ord::microns_to_dbu 6.0]
  set offset 0
  foreach inst $inst_list {
    $inst setLocation [expr {$x + 2 * $step}] [expr {$y + $offset * $step}]
    $inst setPlacementStatus PLACED
    incr offset
  }
}

if {[info exists ::env(CTS_ROOT_BYPASS)]} {
  set block [ord::get_db_block]
  foreach root $::env(CTS_ROOT_BYPASS) {
    set removed [::bypass_root_buffers $block $root]
    utl::info FLW 921 "Removed $removed buffers from the $root root."
    set bterm [$block findBTerm $root]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set regs_roots {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match "clkbuf_regs_*" [[$iterm getInst] getName]]} {
        lappend regs_roots [$iterm getInst]
      }
    }
    ::move_beside $block $regs_roots [expr {[$pin_box xMin] - [ord::microns_to_dbu 40.0]}] [$pin_box yMin]
  }
}

# The clk_core mux drove its two tree roots over about 90 fF of wire (0.45 ns); the roots,
# which are large buffers, now stand beside it.
if {[info exists ::env(CTS_CORE_MUX)]} {
  set block [ord::get_db_block]
  set mux [$block findInst $::env(CTS_CORE_MUX)]
  if {$mux eq "NULL" || $mux eq ""} {
    utl::error FLW 922 "Clock mux cell $::env(CTS_CORE_MUX) is missing."
  }
  set roots {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $mux && [$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  set box [$mux getBBox]
  ::move_beside $block $roots [expr {[$box xMin] - [ord::microns_to_dbu 30.0]}] [$box yMin]
  utl::info FLW 923 "Moved [llength $roots] clk_core roots beside the mux."
}

# With a buffer every 500 um, the tree builder gave the root buffers of two small gated
# trees 16 loads, against the cells' fanout limit of 8. Each such buffer gets a twin beside
# it on the same input net, which takes the eastern half of the loads.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "clkbuf_*" $name] && ![string match "delaybuf_*" $name]} {
    continue
  }
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] "${name}_split"]
  set twin_net [odb::dbNet_create $block "[$out_net getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set location [$inst getLocation]
  $twin setLocation [lindex $location 0] [lindex $location 1]
  $twin setPlacementStatus PLACED
  set loads [lsort -integer -index 0 $loads]
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr split
}
utl::info FLW 924 "Split $split clock buffers over the fanout limit."

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances a clock gate's input against the registers and leaves out the
# tree behind the gate. At the top that put the template bins 0.4 ns ahead of the registers
# that feed them. Each gate named in CTS_BALANCE_GATES gets a chain of tree buffers ahead of
# it that brings the mean arrival behind it to the mean of the ungated top registers.
proc ::gate_sinks {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm X] getNet]
        if {$out_net ne "NULL"} {
          lappend nets $out_net
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Puts a chain of count tree buffers ahead of one clock input, stacked at x, y for the
# legalizer.
proc ::insert_delay {block iterm count prefix x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set previous [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$i"]
    set net [odb::dbNet_create $block "${prefix}_net_$i"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
}

proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder reached the partitions' clock pins up to 0.28 ns apart, and each copy
# adds the same tree inside. Every partition pin gets tree buffers ahead of it up to the
# latest one, placed beside the buffer that drives it.
if {[info exists ::env(CTS_BALANCE_MACROS)]} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_BALANCE_MACROS)} {
      lappend clock_pins [$inst findITerm clk_core]
    }
  }
  if {[llength $clock_pins] == 0} {
    utl::error FLW 929 "No instance of $::env(CTS_BALANCE_MACROS) found."
  }
  set latest 0.0
  foreach iterm $clock_pins {
    set arrival([$iterm getInst]) [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]
    set latest [expr {max($latest, $arrival([$iterm getInst]))}]
  }
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    set count [expr {int(round(($latest - $arrival($inst)) / 0.1))}]
    utl::info FLW 930 "[$inst getName]/clk_core at [format %.3f $arrival($inst)] ns, $count buffers ahead."
    if {$count <= 0} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    ::insert_delay $block $iterm $count "macrobuf_[$inst getName]" {*}[$driver getLocation]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach iterm $clock_pins {
    set name [[$iterm getInst] getName]
    utl::info FLW 931 "$name/clk_core now at [format %.3f [get_property [get_pins $name/clk_core] arrival_max_rise]] ns."
  }
}

if {[info exists ::env(CTS_BALANCE_GATES)]} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(CTS_BALANCE_GATES) {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 925 "No clock gate matches CTS_BALANCE_GATES."
  }

  array set gated {}
  foreach gate $gates {
    set sinks($gate) [::gate_sinks $gate]
    foreach pin $sinks($gate) {
      set gated([get_full_name $pin]) 1
    }
  }
  set ungated {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![info exists gated([get_full_name $pin])]} {
      lappend ungated $pin
    }
  }
  set target [::mean_arrival $ungated]
  utl::info FLW 926 "Ungated clk_core registers: [llength $ungated], mean arrival [format %.3f $target] ns."

  # A tree buffer with its short hop costs about 0.1 ns at the slow corner.
  set index 0
  foreach gate $gates {
    set mean [::mean_arrival $sinks($gate)]
    set count [expr {int(round(($target - $mean) / 0.1))}]
    utl::info FLW 927 "[$gate getName]: [llength $sinks($gate)] registers, mean arrival [format %.3f $mean] ns, $count buffers ahead."
    if {$count <= 0} {
      continue
    }
    set location [$gate getLocation]
    ::insert_delay $block [$gate findITerm CLK] $count "gatebuf_$index" {*}$location
    incr index
  }

  detailed_placement
  estimate_parasitics -placement
  foreach gate $gates {
    utl::info FLW 928 "[$gate getName]: mean arrival now [format %.3f [::mean_arrival $sinks($gate)]] ns."
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
