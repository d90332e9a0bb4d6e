# Lamoille-BC clocks, sourced by every top-level mode with core_source set

# Source clocks
set periods {clk_a 7.2727 clk_b 10.0 aclk 14.5454 scan_clk 40.0}
set setup_uncertainty {clk_a 0.2182 clk_b 0.3 aclk 0.4364 scan_clk 1.2}

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# clk_core at the clock mux output
set core_select [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_core_select*]
if {[llength $core_select] != 1} {
    error "clk_core: expected one sg13g2_mux2 cell in u_core_select, found [llength $core_select]"
}
set core_pin [get_pins -of_objects $core_select -filter "direction == output"]

# clk_core is its source passed through a clock gate, an OR gate and the mux
# cell. We make it combinational so that its latency is traced only through
# those arcs and never through the clock gate's enable latch.
create_generated_clock -name clk_core -combinational -divide_by 1 \
    -source [get_ports $core_source] -master_clock $core_source $core_pin
set_clock_uncertainty -setup [dict get $setup_uncertainty $core_source] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set core_period [dict get $periods $core_source]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
