# Aperture channel, place and route: mode A timing with test_mode and scan_en free

set core_period 7.2727
set core_uncertainty 0.2182
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir aperture_channel.clock.tcl]

source [file join $sdc_dir aperture_channel.ports.tcl]
