#!/usr/bin/env tclsh
# Ties one pin of the named instances to a constant, as a bad input for the gate-level checks

lassign $argv input output pin value
set wanted [lrange $argv 4 end]
if {[llength $wanted] == 0} {
  puts stderr "usage: break_netlist.tcl INPUT OUTPUT PIN VALUE INSTANCE..."
  exit 2
}

set file [open $input]
set text [read $file]
close $file

# Instances are matched by their whole name, without the escape of an escaped identifier.
set lines [split $text \n]
set changed {}
set inside 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_$]*\s+\\?(\S+)\s+\(} $line -> name]} {
    set inside [expr {$name in $wanted}]
  }
  if {$inside} {
    set pattern "\\.${pin}\\(\[^()\]*(\\(\[^()\]*\\))?\[^()\]*\\)"
    if {[regsub $pattern $line ".${pin}($value)" line]} {
      lset lines $i $line
      lappend changed $name
      set inside 0
    }
  }
}

foreach name $wanted {
  if {$name ni $changed} {
    puts stderr "no pin $pin on an instance $name in $input"
    exit 1
  }
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
puts "[llength $changed] instances changed: $pin tied to $value"
