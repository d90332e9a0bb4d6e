# Lamoille-BC top, place and route: mode A timing with test_mode and scan_en free

set core_source clk_a
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir lamoille_bc.clocks.tcl]

set axil_clock aclk
set axil_share {0.50 0.50}
source [file join $sdc_dir lamoille_bc.ports.tcl]

source [file join $sdc_dir lamoille_bc.crossings.tcl]

# With test_mode free, u_aclk_select passes both aclk and scan_clk into the
# control domain. Only one of them is ever selected, so no path runs between
# the two. We cut them with false paths, which also take precedence over the
# crossing bounds above, while each clock is still timed against itself.
set_false_path -from [get_clocks aclk] -to [get_clocks scan_clk]
set_false_path -from [get_clocks scan_clk] -to [get_clocks aclk]

# test_mode is static. The tester sets it with the clocks stopped, and every
# sign-off mode holds it by case analysis. We cut its setup paths here so that
# the flow does not repair the reset bypass from the south edge as if it
# switched at speed, and keep its hold checks so that no endpoint behind it
# is left unconstrained.
set_false_path -setup -from [get_ports test_mode]

# scan_en is a constant in every sign-off mode as well (0 in func_a and
# func_b, 1 in shift), so its fanout is buffered for slew but not timed as
# data at the func_a period.
set_false_path -setup -from [get_ports scan_en]

# scan_in reaches only scan data pins, which capture only in shift at 40 ns,
# where the shift SDC times it. Its hold paths stay timed.
set_false_path -setup -from [get_ports scan_in*]

# aresetn and rst_n are also the data inputs of the guard synchronizers ahead of
# the mode register's write enable and the handshakes. OpenSTA leaves an
# endpoint whose only startpoint is an unclocked port unconstrained, so the flow
# gives both a clocked startpoint at aclk; the set_max_delay of the crossing
# file still sets their bound.
set_input_delay 0.0 -clock aclk [get_ports {aresetn rst_n}]

# Sign-off allows 300 fF on any pin. The configuration registers drive all four
# partitions across the die, and the flow's estimates read those nets below the
# extracted load (394 fF in sign-off where the flow saw them within the cell
# limits), so the flow repairs every driver to 250 fF.
set_max_capacitance 0.25 [current_design]
