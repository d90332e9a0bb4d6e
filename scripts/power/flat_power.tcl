# Flat power of lamoille_bc at the typical corner, from simulated activity of its netlists

set out $::env(POWER_OUT)
set report [open $::env(POWER_REPORT) a]

proc finish {status message} {
    puts $::report "$status $message"
    puts "$status $message"
    close $::report
    exit [expr {$status eq "FAIL"}]
}

# Libraries and netlists
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(POWER_CHANNEL_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design lamoille_bc

set channels [lsort [get_cells -filter "ref_name == aperture_channel" u_channel*]]
if {[llength $channels] != 4} {
    finish FAIL "expected four partition instances, found [llength $channels]"
}

# Parasitics
read_spef $::env(POWER_TOP_SPEF)
foreach channel $channels {
    read_spef -path [get_full_name $channel] $::env(POWER_CHANNEL_SPEF)
}

# Drivers without parasitics that still have loads, by level
set unannotated [dict create top 0 channel 0]
sta::with_output_to_variable parasitics { report_parasitic_annotation -report_unannotated }
foreach line [split $parasitics "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    dict incr unannotated [expr {[string match u_channel* $name] ? "channel" : "top"}]
}
puts $report "PARASITICS unannotated drivers with loads: top [dict get $unannotated top], partitions [dict get $unannotated channel]"

# Ports loaded and driven as in the sign-off power run
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Leaf pins by group
set leaves {}
set pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    lappend leaves $cell
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [$pin net]
        if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
        lappend pins $pin [string map {\\ {}} [get_full_name $net]]
    }
}
puts "leaf cells [llength $leaves], pins [expr {[llength $pins] / 2}]"

proc group_of {name} {
    if {[regexp {^u_channel([0-3])/} $name -> index]} {
        return channel$index
    }
    return top
}

set minimum_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.99}]

foreach run $::env(POWER_RUNS) {
    # Toggle counts and high time per signal, from the simulation of this run
    set table [open $out/$run.activity.tsv r]
    lassign [split [gets $table] \t] key window_ns
    if {$key ne "duration_ns" || !($window_ns > 0)} {
        finish FAIL "$run: no duration at the top of $out/$run.activity.tsv"
    }
    set activity [dict create]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] path toggles high_ns
        dict set activity $path [list $toggles $high_ns]
    }
    close $table

    # A pin takes the count of its net in the enclosing module. A pin left out of this run
    # loses what an earlier run set on it.
    unset -nocomplain by_value
    set missing {}
    set annotated [dict create top 0 channel0 0 channel1 0 channel2 0 channel3 0]
    set total [dict create top 0 channel0 0 channel1 0 channel2 0 channel3 0]
    foreach {pin net_name} $pins {
        set group [group_of $net_name]
        dict incr total $group
        if {![dict exists $activity $net_name]} {
            lappend missing $pin
            continue
        }
        dict incr annotated $group
        lassign [dict get $activity $net_name] toggles high_ns
        set value [format "%.6g %.6g" [expr {$toggles / $window_ns}] [expr {min(1.0, $high_ns / $window_ns)}]]
        lappend by_value($value) $pin
    }
    if {[llength $missing]} {
        unset_power_activity -pins $missing
    }
    foreach value [array names by_value] {
        lassign $value density duty
        set_power_activity -pins $by_value($value) -density $density -duty $duty
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] toggles high_ns
        set_power_activity -input_ports $port -density [expr {$toggles / $window_ns}] -duty [expr {min(1.0, $high_ns / $window_ns)}]
    }
    set activity {}

    set all_annotated 0
    set all_pins 0
    foreach group [dict keys $total] {
        set count [dict get $annotated $group]
        set of [dict get $total $group]
        incr all_annotated $count
        incr all_pins $of
        puts $report [format "ANNOTATED %s %s %d of %d pins" $run $group $count $of]
        if {$of == 0 || $count < $minimum_annotated * $of} {
            finish FAIL [format "%s: %d of %d pins of %s annotated, fewer than %.1f %%" $run $count $of $group [expr {100 * $minimum_annotated}]]
        }
    }

    # Power by group, in mW
    set sums [dict create]
    foreach group [dict keys $total] {
        dict set sums $group {0 0 0 0 0}
    }
    set cells [open $out/$run.instances.tsv w]
    puts $cells "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell $leaves {
        set name [get_full_name $cell]
        set group [group_of $name]
        set power [sta::instance_power $cell [sta::cmd_scene]]
        puts $cells [join [list [string map {\\ {}} $name] [get_property $cell ref_name] {*}$power] \t]
        lassign $power internal switching leakage sum
        lassign [dict get $sums $group] group_internal group_switching group_leakage group_sum group_sram
        if {[get_property $cell ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
            set group_sram [expr {$group_sram + $sum}]
        }
        dict set sums $group [list [expr {$group_internal + $internal}] [expr {$group_switching + $switching}] \
            [expr {$group_leakage + $leakage}] [expr {$group_sum + $sum}] $group_sram]
    }
    close $cells

    set whole {0 0 0 0 0}
    foreach group [dict keys $sums] {
        lassign [dict get $sums $group] internal switching leakage sum sram
        puts $report [format "GROUP %s %s total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.4f sram_mw %.3f" \
            $run $group [expr {$sum * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sram * 1e3}]]
        set whole [lmap a $whole b [dict get $sums $group] {expr {$a + $b}}]
    }
    lassign $whole internal switching leakage sum sram
    set line [format "POWER %s window_ns %.1f total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.4f" \
        $run $window_ns [expr {$sum * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    foreach group [dict keys $sums] {
        append line [format " %s_mw %.3f" $group [expr {[lindex [dict get $sums $group] 3] * 1e3}]]
    }
    puts $report $line
    puts $line
    puts $report [format "PINS %s annotated %d of %d" $run $all_annotated $all_pins]
    flush $report
}

# Design total from the tool's own report, for the last run
report_power

finish PASS "power of [llength $::env(POWER_RUNS)] runs"
