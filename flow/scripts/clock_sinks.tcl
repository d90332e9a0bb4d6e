# Clock tree helpers shared by the tree stage (cts_post.tcl) and the ECO's edits
# (eco_edits.tcl)

# Register clock pins behind a clock gate, through the tree's buffers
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
proc ::insert_delay {block iterm count prefix x y {cell sg13g2_buf_16}} {
  set master [[ord::get_db] findMaster $cell]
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

# Mean late rising arrival over a list of pins, in ns
proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The output pins of the chain of single-load delay buffers that follows a net, in order
proc ::delay_chain {net} {
  set chain {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "delaybuf_*" [[$iterm getInst] getName]]} {
        set next [[$iterm getInst] findITerm X]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [$next getNet]
  }
}
