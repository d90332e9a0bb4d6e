# Lamoille-BC port budgets, sourced after clocks and case analysis

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set control [at_mean_arrival $axil_clock]
lassign $axil_share axil_in axil_out
set axil_period [dict get $periods $axil_clock]

# Aperture inputs, west edge
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports ap*]
set_input_delay {*}$core -min 0.0 [get_ports ap*]

# Output stream, east edge
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# AXI4-Lite, north edge
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$control -max [expr {$axil_in * $axil_period}] $axil_inputs
set_input_delay {*}$control -min 0.0 $axil_inputs
set_output_delay {*}$control -max [expr {$axil_out * $axil_period}] $axil_outputs
set_output_delay {*}$control -min 0.0 $axil_outputs

# Test and scan, south edge
set core_scan_in {test_mode scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# The last scan chain holds the control domain's flops, so its two ports are timed against
# the control clock, with the same shares.
set_input_delay {*}$control -max [expr {0.40 * $axil_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$control -max [expr {0.45 * $axil_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[19]}]
