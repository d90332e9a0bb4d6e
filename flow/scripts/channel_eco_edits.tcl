# Edits by hand ahead of the resizer in the partition's post-route round, on the routed
# partition timed with its sign-off extraction. Sourced by eco.tcl through ECO_EDITS_TCL,
# after the incremental global route has started and before repair_design.
#
# Clock tree trim. The tree stage balances each gated group (CTS_BALANCE_GATES) on the
# placement estimate of the clock wires. On the routed partition with the sign-off extraction
# that estimate was off by up to 0.18 ns for some groups, and the tree builder had left a few
# registers of the correlator's own gated trees alone behind a branch buffer, well ahead of
# the rest, so that the partition's registers spread over 0.465 ns (runs/ports_2_1.rst). The
# round measures each register's clock arrival and moves what lies outside a window around
# the ungated registers' mean (0.13 ns before it to 0.16 ns after it; 0.15 ns before it for a
# single register), one tree step (about 0.1 ns at the slow corner) at a time:
# - a gated group whose latest register comes more than tree_late after the mean gives up
#   a padding buffer of its own or, without one, moves one level up the tree, onto the input
#   net of the tree or delay buffer that drives it, where that net has room under the fanout
#   limit; a buffer left without loads is taken out;
# - a gated group whose earliest register comes more than tree_early before the mean gets
#   as many small buffers ahead of its gate as bring its mean nearest to the ungated mean;
# - an ungated register that comes more than tree_register_early before the mean gets one
#   small buffer ahead of its clock pin (the registers that a branch buffer clocks alone lie
#   0.19 to 0.25 ns ahead, the next ones 0.13 ns).
# The groups' mean stays at its target only as closely as a tree step allows; the window is
# what the clock skew limit needs (runs/ports_2_1.rst).

source [file join [file dirname [info script]] clock_sinks.tcl]

set tree_late 0.16
set tree_early 0.13
set tree_register_early 0.15
set tree_step 0.1
set pad_cell $::env(CTS_BALANCE_BUFFER)
set fanout_limit $::env(ECO_FANOUT_LIMIT)

proc ::tree_arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc ::net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]

# Gated groups and the ungated registers, as the tree stage takes them
set gates {}
foreach inst [$block getInsts] {
  foreach entry $::env(CTS_BALANCE_GATES) {
    lassign [split $entry :] pattern skew
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 970 "No clock gate matches CTS_BALANCE_GATES."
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
set mean [::mean_arrival $ungated]
set arrivals [::tree_arrivals $ungated]
utl::info FLW 971 "Ungated clk_core registers: [llength $ungated], mean arrival [format %.3f $mean] ns,\
  from [format %+.3f [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]]\
  to [format %+.3f [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]] ns about it."

# Every decision is taken from the arrivals before the first edit, since an edited net is
# timed without its wire until it is routed again.
set late_gates {}
set early_gates {}
foreach gate $gates {
  set values [::tree_arrivals $sinks($gate)]
  set latest [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  set earliest [expr {[tcl::mathfunc::min {*}$values] - $mean}]
  set group_mean [expr {[::mean_arrival $sinks($gate)] - $mean}]
  if {$latest > $tree_late} {
    lappend late_gates [list $gate $latest]
  } elseif {$earliest < -$tree_early} {
    lappend early_gates [list $gate $earliest $group_mean]
  }
}
set early_registers {}
foreach pin $ungated {
  set arrival [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$arrival < -$tree_register_early} {
    lappend early_registers [list $pin $arrival]
  }
}

set lifted 0
set unpadded 0
set padded 0
set pad_index 0
foreach item $late_gates {
  lassign $item gate latest
  set clock_pin [$gate findITerm CLK]
  set driver [::net_driver [$clock_pin getNet]]
  if {$driver eq ""} {
    utl::warn FLW 972 "[$gate getName]: late, but its clock net has no driver."
    continue
  }
  set driver_name [$driver getName]
  set pad_net [$clock_pin getNet]
  set input_net [[$driver findITerm A] getNet]
  if {[string match "gatebuf_*" $driver_name] || [string match "eco_treebuf_*" $driver_name]} {
    $clock_pin disconnect
    $clock_pin connect $input_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $pad_net
    incr unpadded
    set action "padding buffer $driver_name taken out"
  } elseif {[string match "clkbuf_*" $driver_name] || [string match "delaybuf_*" $driver_name]} {
    if {[::net_loads $input_net] >= $fanout_limit} {
      utl::warn FLW 973 "[$gate getName]: late ([format %+.3f $latest] ns), but [$input_net getName]\
        has no room under the fanout limit."
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $input_net
    set action "moved up past $driver_name"
    if {[::net_loads $pad_net] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $pad_net
      append action ", which is taken out"
    }
    incr lifted
  } else {
    utl::warn FLW 974 "[$gate getName]: late, but driven by $driver_name, which is no tree buffer."
    continue
  }
  utl::info FLW 975 "[$gate getName]: latest register [format %+.3f $latest] ns, $action."
}

foreach item $early_gates {
  lassign $item gate earliest group_mean
  set count [expr {max(1, int(round(-$group_mean / $tree_step)))}]
  lassign [$gate getLocation] x y
  ::insert_delay $block [$gate findITerm CLK] $count "eco_treebuf_$pad_index" $x $y $pad_cell
  incr pad_index
  incr padded $count
  utl::info FLW 976 "[$gate getName]: earliest register [format %+.3f $earliest] ns, mean\
    [format %+.3f $group_mean] ns, $count buffers ahead."
}

foreach item $early_registers {
  lassign $item pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  ::insert_delay $block $iterm 1 "eco_treebuf_$pad_index" $x $y $pad_cell
  incr pad_index
  incr padded
  utl::info FLW 977 "[get_full_name $pin]: [format %+.3f $arrival] ns, one buffer ahead."
}

utl::info FLW 978 "Clock tree trim: $lifted late gates moved one tree level up, $unpadded padding\
  buffers taken out, $padded buffers put in ahead of early gates and registers."
