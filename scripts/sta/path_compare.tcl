# The worst setup path into one register of lamoille_bc, read flat with both levels' netlists
# and parasitics, with the clock paths of launch and capture written out pin by pin. PATH_TO is
# an instance name (a register's name as synthesis gave it). A path from a named start as well
# (report_checks -from -to) did not finish in 25 minutes on the flat design, since OpenSTA
# then enumerates paths; the worst path into the register needs no enumeration.

source [file join [file dirname [info script]] flat_session.tcl]

# Brackets of bus bits are taken literally, not as a pattern
proc literal {name} { return [string map {[ \\[ ] \\]} $name] }
set to [get_cells -quiet [literal $::env(PATH_TO)]]
if {[llength $to] != 1} {
    error "expected one instance for $::env(PATH_TO)"
}
# The register's data pins end paths of several groups (the clock's, and recovery at an
# asynchronous reset): the worst of them is taken.
set ends [find_timing_paths -to $to -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    error "no setup path into $::env(PATH_TO)"
}
set end_pin [[[lindex $ends 0] path] pin]
set start [get_full_name [[[[lindex $ends 0] path] start_path] pin]]
puts "from [file dirname $start]"
puts "to [get_full_name $to]"
puts "end [get_full_name $end_pin]"
puts "path begin"
report_checks -to $end_pin -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
puts "path end"
puts done
