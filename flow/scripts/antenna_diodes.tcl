# Antenna diodes on the nets that cross a hardened edge: the partition's input ports and its
# SRAMs' inputs, and at the top the partitions' input pins and the gates that the partitions
# drive.
#
# The router's antenna check reads only the database, in which an SRAM's abstract and the
# partition's abstract carry no antenna figures: it does not see the gates inside them, nor
# the SRAM's own wire behind its pins, nor the top's wire on a partition input, which the
# gates inside the partition carry in the GDS. The antenna rule of the kit, read on the GDS
# with a driver or diode counted only from the metal that joins it, found such nets over the
# limit at both levels (scripts/antenna/check_antenna_gds.sh). A diode beside each such gate
# or pin joins it on the lowest metals, so that every layer above counts it, wherever the
# router takes the rest of the net. So each of these gets one sg13g2_antennanp beside it:
#   - every gate (instance input) that an input port of the level drives,
#   - every input of a block-class instance (the partition's SRAMs, the top's partitions),
#   - every gate of a standard cell that an output of a block-class instance drives.
# The diode is named after the pin it protects, so that a later call (the post-route rounds
# call this again after their repair) adds diodes only for new gates. A net keeps within the
# fanout limit, which counts diodes as loads: where one more load would break it, the pin
# gets no diode and is counted; the call lists the count of each kind.
#
# The caller legalizes the new diodes (detailed_placement) and routes their nets.

proc ::edge_diode_name {iterm} {
  set text "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  return "ANTENNA_EDGE_[regsub -all {[^A-Za-z0-9_]} $text _]"
}

# Loads on a net as the fanout limit counts them: instance inputs, diodes included, and
# output ports.
proc ::edge_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc ::is_diode {inst} {
  return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}

proc ::insert_edge_diodes {{fanout_limit 8}} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    utl::error FLW 970 "No sg13g2_antennanp in the libraries."
  }

  # Targets: kind and instance input pin
  set targets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![::is_diode [$iterm getInst]]} {
        lappend targets [list port_gate $iterm]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list block_input $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![::is_diode $load_inst]} {
            lappend targets [list block_driven_gate $load]
          }
        }
      }
    }
  }

  set counts [dict create]
  foreach kind {port_gate block_input block_driven_gate} {
    foreach what {added present fanout} {
      dict set counts $kind $what 0
    }
  }
  set done {}
  foreach target $targets {
    lassign $target kind iterm
    set name [::edge_diode_name $iterm]
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set net [$iterm getNet]
    set existing [$block findInst $name]
    if {$existing ne "NULL"} {
      set diode_net [[$existing findITerm A] getNet]
      if {$diode_net ne "NULL" && [$diode_net getName] eq [$net getName]} {
        dict set counts $kind present [expr {[dict get $counts $kind present] + 1}]
        continue
      }
      # The name is taken by a diode on another net, left there by a repair that moved the
      # gate: the new one gets a suffix.
      set suffix 1
      while {[$block findInst "${name}_$suffix"] ne "NULL"} {
        incr suffix
      }
      set name "${name}_$suffix"
    }
    if {[::edge_net_loads $net] + 1 > $fanout_limit} {
      dict set counts $kind fanout [expr {[dict get $counts $kind fanout] + 1}]
      utl::warn FLW 971 "[$net getName]: no antenna diode for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], the net has [::edge_net_loads $net] loads."
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set counts $kind added [expr {[dict get $counts $kind added] + 1}]
  }
  foreach kind {port_gate block_input block_driven_gate} {
    utl::info FLW 972 [format "Edge antenna diodes, %s: %d added, %d already present, %d left out for the fanout limit." \
      $kind [dict get $counts $kind added] [dict get $counts $kind present] [dict get $counts $kind fanout]]
  }
  return $counts
}
