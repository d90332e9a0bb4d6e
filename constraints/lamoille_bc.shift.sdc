# Lamoille-BC top, scan shift, clk_core and the control domain from scan_clk at 25 MHz

set core_source scan_clk
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir lamoille_bc.clocks.tcl]

# Shift
# The tester holds test_mode and scan_en high for the whole shift, which
# selects scan_clk in both clock muxes and holds every reset inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The control domain runs from scan_clk through u_aclk_select, so its ports
# are timed against scan_clk with the shares of any other port.
set axil_clock scan_clk
set axil_share {0.40 0.45}
source [file join $sdc_dir lamoille_bc.ports.tcl]

source [file join $sdc_dir lamoille_bc.crossings.tcl]
