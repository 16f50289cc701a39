#!/usr/bin/env tclsh
# Macro Liberty without internal power

if {[llength $argv] != 2} {
    puts stderr "usage: macro_liberty.tcl KIT.lib OUT.lib"
    exit 2
}
lassign $argv source target

set input [open $source r]
set lines [split [read $input] "\n"]
close $input

# Drop each internal_power group with everything inside it. The braces of a group
# are counted line by line, as Liberty writers put them.
set kept {}
set depth 0
set dropped 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        incr dropped
        set depth 0
    }
    if {$depth > 0 || [regexp {^\s*internal_power\s*\(} $line]} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    lappend kept $line
}
if {$depth != 0} {
    puts stderr "macro_liberty: unbalanced braces in $source"
    exit 1
}

set output [open $target.tmp w]
puts -nonewline $output [join $kept "\n"]
close $output
file rename -force $target.tmp $target
puts "macro_liberty: [file tail $target]: $dropped internal_power groups removed"
