# clk_core tree through the hierarchy: every node from the clock mux output with its
# early and late arrival, written to FLAT_TREE for the skew and insertion checks

source [file join [file dirname [info script]] flat_session.tcl]

set clock [get_clocks clk_core]
set root [lindex [get_property $clock sources] 0]
set tree [open $::env(FLAT_TREE) w]

# Early and late arrival of clk_core at a vertex, for the transition that the rising source
# edge makes there, which is a fall behind an odd number of inversions
proc arrival {vertex} {
    set found {}
    foreach side {min max} {
        foreach transition {rise fall} {
            dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
                lassign $key clock corner source
                if {$clock eq "clk_core" && $source eq "rise"} { dict lappend found $side [expr {$time * 1e9}] }
            }
        }
    }
    if {![dict exists $found min] || ![dict exists $found max]} { return {} }
    return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Breadth first from the mux output. A node whose arcs launch or check data is a sink.
sta::worst_slack_cmd max
set queue [list [list $root -1]]
set next 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item pin parent
    set vertex [lindex [$pin vertices] end]
    set times [arrival $vertex]
    if {![llength $times]} continue
    set id $next
    incr next
    set sink 0
    set passes 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set to [$edge to_pin]
        if {$role in {wire combinational} || ($role eq "Reg Clk to Q" && [sta::is_clock $to])} {
            if {[sta::is_clock $to]} {
                lappend queue [list $to $id]
                set passes 1
            }
        } elseif {$role ni {width period "skew"}} {
            set sink 1
        }
    }
    $edges finish

    # A clock gate checks its enable against the clock it passes on, so it is no sink.
    if {$passes} { set sink 0 }
    puts $tree [format "%d %d %d %.5f %.5f %s" $id $parent $sink {*}$times [get_full_name $pin]]
}
close $tree
puts "tree nodes $next"
puts "done"
