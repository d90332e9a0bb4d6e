# Flat session of lamoille_bc: both levels' netlists and parasitics, one mode and one corner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib

# The partition alone is read for its own port checks; every other session is flat.
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "lamoille_bc"}]
read_verilog $::env(FLAT_CHANNEL_NETLIST)
if {$design eq "lamoille_bc"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design $design

# Each copy of the partition must link to its netlist, never stay a black box.
set channels [lsort [get_cells -filter "ref_name == aperture_channel" *]]
if {$design eq "lamoille_bc" && [llength $channels] != 4} {
    error "expected four partition instances, found [llength $channels]"
}
foreach channel $channels {
    if {![get_property $channel is_hierarchical]} {
        error "[get_full_name $channel] is a leaf cell, not the partition netlist"
    }
}

# Parasitics
if {$design eq "aperture_channel" && $::env(FLAT_CHANNEL_SPEF) ne ""} {
    read_spef $::env(FLAT_CHANNEL_SPEF)
}
if {$design eq "lamoille_bc" && $::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$design eq "lamoille_bc" && $::env(FLAT_CHANNEL_SPEF) ne ""} {
    foreach channel $channels {
        read_spef -path [get_full_name $channel] $::env(FLAT_CHANNEL_SPEF)
    }
}

# Constraints as after the clock tree
set ::clock_tree_built 1
puts "sdc begin"
read_sdc $::env(FLAT_SDC_DIR)/$design.$mode.sdc
puts "sdc end"
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
    puts "reference $key"
}

# Unannotated drivers that have loads, by level. Drivers of floating nets (dummy clock
# loads, unused SRAM outputs) carry no parasitics in any extraction.
set unannotated {top,whole 0 top,partial 0 channel,whole 0 channel,partial 0}
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section whole
foreach line [split $report "\n"] {
    if {[string match "Found * partially *" $line]} {
        set section partial
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || $net eq "NULL"} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    set level [expr {$design eq "aperture_channel" || [string match u_channel* $name] ? "channel" : "top"}]
    dict incr unannotated $level,$section
}
dict for {key count} $unannotated {
    puts "unannotated [split $key ,] $count"
}
puts "flat session: mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
