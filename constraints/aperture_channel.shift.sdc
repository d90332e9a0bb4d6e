# Aperture channel, scan shift, clk_core at 25 MHz

set core_period 40.0
set core_uncertainty 1.2
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir aperture_channel.clock.tcl]

# Shift
# The tester holds test_mode and scan_en high for the whole shift, which
# opens every clock gate and puts the funnel shifter on its bypass copy.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir aperture_channel.ports.tcl]
