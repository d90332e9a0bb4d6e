# Aperture channel, functional mode B, clk_core at 100 MHz

set core_period 10.0
set core_uncertainty 0.3
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir aperture_channel.clock.tcl]

# Functional operation
# test_mode and scan_en are low whenever the streams run, which leaves the
# clock gates to their enables and the funnel shifter on the SRAM data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir aperture_channel.ports.tcl]
