# Clock arrival at every port register against the median of the level's registers of that clock

source [file join [file dirname [info script]] flat_session.tcl]

# Arrival of each register's active edge, midway between early and late, as the budgets count it
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict set arrivals [get_full_name [$pin instance]] [list $clock [expr {[lindex $corners 1] * 1e9}]]
    }
}
puts "registers [dict size $arrivals]"

proc port_registers {port direction} {
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        # Antenna diodes end a fanout but hold no data.
        if {[string match sg13g2_antenna* [get_property $cell ref_name]]} continue
        dict set found [get_full_name $cell] 1
    }
    return [dict keys $found]
}

set skip $::env(FLAT_SKIP_PORTS)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} continue
    foreach register [port_registers $port [get_property $port direction]] {
        if {![dict exists $arrivals $register]} {
            puts "port $name [get_property $port direction] $register none none"
            continue
        }
        lassign [dict get $arrivals $register] clock arrival
        puts [format "port %s %s %s %s %.4f" $name [get_property $port direction] $register $clock $arrival]
    }
}

dict for {register value} $arrivals {
    lassign $value clock arrival
    puts [format "register %s %.4f" $clock $arrival]
}
puts "done"
