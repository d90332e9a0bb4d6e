# Aperture channel pin budgets, sourced after the clock and case analysis

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the partition registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Aperture stream, west edge
# The top's 40% port budget plus its port buffer and the 30 um strip.
set_input_delay {*}$core -max [expr {0.40 * $core_period + 0.20}] [get_ports ap_*]
set_input_delay {*}$core -min 0.0 [get_ports ap_*]

# Fold, template, search, offset and settings from the top's registers
set top_driven [get_ports {fold_* template_* search_* offset_* cfg_*}]
set_input_delay {*}$core -max 1.55 $top_driven
set_input_delay {*}$core -min 0.0 $top_driven

# Reset, released by the top's clk_core synchronizer
set_input_delay {*}$core -max 1.70 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Test and scan from the top's south edge
set_input_delay {*}$core -max [expr {0.40 * $core_period + 1.40}] [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period + 1.75}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Soft stream to the combiner's input registers
set_output_delay {*}$core -max 0.55 [get_ports soft_*]
set_output_delay {*}$core -min 0.0 [get_ports soft_*]

# Results to the tracker
set_output_delay {*}$core -max 1.40 [get_ports result_*]
set_output_delay {*}$core -min 0.0 [get_ports result_*]
