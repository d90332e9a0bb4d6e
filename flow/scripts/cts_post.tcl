# After the clock tree: read the SDC again with the tree built, so that the port budgets
# count from the registers' mean clock arrival, then repair setup and hold.

# The tree builder takes each clock gate for a macro and pads the clk_a and clk_b roots
# with a chain of delay buffers ahead of the mux gates (1 ns at the slow corner). Those
# roots reach only the mux's own registers besides the gates, so the chains are taken out
# and the gates driven from the port net again.
if {[info exists ::env(CTS_ROOT_BYPASS)]} {
  set block [ord::get_db_block]
  foreach root $::env(CTS_ROOT_BYPASS) {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match "delaybuf_*_$root" [$inst getName]]} {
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
    utl::info FLW 921 "Removed $removed delay buffers from the $root root."
  }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
