# Lamoille-BC top, scan shift, clk_core and the control domain from scan_clk at 25 MHz

set core_source scan_clk
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir lamoille_bc.clocks.tcl]

# Shift
# The tester holds test_mode and scan_en high for the whole shift, which
# selects scan_clk in both clock muxes and holds every reset inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The control domain runs from scan_clk through u_aclk_select and a tree of
# its own, which reaches its flops about 3 ns before clk_core's. Its flops form
# a chain of their own, so no shift path runs between the two trees, and the
# handshake paths between them end at D pins that scan_en deselects. The mux
# output gets its own clock, so those paths are bounded as the crossings they
# are in operation, and the control ports are timed against it.
set control_select [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_aclk_select*]
if {[llength $control_select] != 1} {
    error "scan_control: expected one sg13g2_mux2 cell in u_aclk_select, found [llength $control_select]"
}
create_generated_clock -name scan_control -combinational -divide_by 1 \
    -source [get_ports scan_clk] -master_clock scan_clk \
    [get_pins -of_objects $control_select -filter "direction == output"]
set_clock_uncertainty -setup [dict get $setup_uncertainty scan_clk] [get_clocks scan_control]
set_clock_uncertainty -hold 0.05 [get_clocks scan_control]
dict set periods scan_control [dict get $periods scan_clk]
set control_clock scan_control

set axil_clock scan_control
set axil_share {0.40 0.45}
source [file join $sdc_dir lamoille_bc.ports.tcl]

source [file join $sdc_dir lamoille_bc.crossings.tcl]
