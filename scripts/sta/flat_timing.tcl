# Flat setup and hold of lamoille_bc, with the worst paths across a partition boundary

source [file join [file dirname [info script]] flat_session.tcl]

proc level {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_channel\d+)/} $name -> channel]} {
        return $channel
    }
    return top
}

# Whole design
# The path ends are read before report_tns, which searches again and frees them.
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst none
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set worst [expr {[$end slack] * 1e9}]
        set path [$end path]
        puts "worst $check [get_full_name [[$path start_path] pin]] -> [get_full_name [$path pin]]"
    }
    sta::with_output_to_variable tns "report_tns -$side -digits 4"
    set total none
    regexp {tns \S+ (\S+)} $tns -> total
    puts "result $check wns $worst tns $total"
}

# Endpoints fed from a partition pin, inside a partition (its input registers) or outside it.
# The clock pin is left out, since its fanout is every register of the partition.
set boundary_pins {}
foreach pin [get_pins -filter "direction != internal" -of_objects $channels] {
    if {![string match */clk_core [get_full_name $pin]]} { lappend boundary_pins $pin }
}
set endpoints [get_fanout -from $boundary_pins -endpoints_only -flat -trace_arcs enabled]
puts "boundary endpoints [llength $endpoints]"

# Paths that start and end at different levels
set count $::env(FLAT_PATHS)
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -to $endpoints -group_path_count [expr {10 * $count}] \
        -endpoint_path_count 4 -sort_by_slack]
    set shown 0
    set seen {}
    foreach end $ends {
        set path [$end path]
        set start [[$path start_path] pin]
        set finish [$path pin]
        if {[level $start] eq [level $finish]} continue
        set key [get_full_name $finish]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        puts [format "boundary %s %.4f %s %s -> %s %s" $check [expr {[$end slack] * 1e9}] \
            [level $start] [get_full_name $start] [level $finish] [get_full_name $finish]]
        if {[incr shown] == $count} break
    }
    puts "boundary $check shown $shown"
}
puts "done"
