#!/usr/bin/env tclsh
# Netlist copy without some output ports

if {[llength $argv] < 3} {
    puts stderr "usage: drop_outputs.tcl IN.v OUT.v PORT..."
    exit 2
}
set ports [lassign $argv source target]

set handle [open $source r]
set text [read $handle]
close $handle

# Take the ports out of the module's port list
if {![regexp -indices {module\s+\S+\s*\(([^)]*)\);} $text -> list]} {
    puts stderr "drop_outputs: no module header in $source"
    exit 1
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_outputs: $source has no port $port"
        exit 1
    }
}
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text $first $last "[join $kept ",\n    "]"]

# Declare them as wires
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
        puts stderr "drop_outputs: no output declaration of $port"
        exit 1
    }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "drop_outputs: [file tail $target] without [join $ports {, }]"
