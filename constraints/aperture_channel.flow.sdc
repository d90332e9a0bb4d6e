# Aperture channel, place and route: mode A timing with test_mode and scan_en free

set core_period 7.2727
set core_uncertainty 0.2182
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir aperture_channel.clock.tcl]

source [file join $sdc_dir aperture_channel.ports.tcl]

# scan_en is a constant in every sign-off mode (0 in func_a and func_b, 1 in
# shift), so its 5,000-flop fanout is not timed as data at the func_a period.
# repair_design still buffers it for slew and fanout.
set_false_path -setup -from [get_ports scan_en]

# test_mode is static too (the tester sets it with the clocks stopped), so the
# SRAM bypass select it drives is not timed as data at the func_a period.
set_false_path -setup -from [get_ports test_mode]
