# Aperture channel clock, sourced by every partition mode with core_period and core_uncertainty set

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
