# Lamoille-BC top, mode A, clk_core from clk_a at 137.5 MHz

set core_source clk_a
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir lamoille_bc.clocks.tcl]

# Functional operation
# test_mode and scan_en are low whenever the streams run, which puts
# clk_a on clk_core and aclk on the control domain.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set axil_clock aclk
set axil_share {0.50 0.50}
source [file join $sdc_dir lamoille_bc.ports.tcl]

source [file join $sdc_dir lamoille_bc.crossings.tcl]
