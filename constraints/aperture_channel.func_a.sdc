# Aperture channel, functional mode A, clk_core at 137.5 MHz

set core_period 7.2727
set core_uncertainty 0.2182
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir aperture_channel.clock.tcl]

# Functional operation
# test_mode and scan_en are low whenever the streams run, which leaves the
# clock gates to their enables and the funnel shifter on the SRAM data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir aperture_channel.ports.tcl]
