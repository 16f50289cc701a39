#!/usr/bin/env tclsh
# Macro Liberty copy against the kit

if {[llength $argv] != 2} {
    puts stderr "usage: check_macro_liberty.tcl KIT.lib COPY.lib"
    exit 2
}
lassign $argv kit copy

# Split Liberty text into words, parenthesised arguments and punctuation.
proc tokens {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    set result {}
    set length [string length $text]
    set at 0
    while {$at < $length} {
        set char [string index $text $at]
        if {[string is space $char]} {
            incr at
        } elseif {$char in {"\{" "\}" ":" ";"}} {
            lappend result $char
            incr at
        } elseif {$char eq "("} {
            set level 0
            set start $at
            set quoted 0
            while {$at < $length} {
                set char [string index $text $at]
                if {$char eq "\""} { set quoted [expr {!$quoted}] }
                if {!$quoted && $char eq "("} { incr level }
                if {!$quoted && $char eq ")"} { incr level -1; if {$level == 0} break }
                incr at
            }
            lappend result [list ARGS [regsub -all {\s+} [string range $text $start+1 $at-1] ""]]
            incr at
        } elseif {$char eq "\""} {
            set end [string first "\"" $text $at+1]
            lappend result [string range $text $at $end]
            set at [expr {$end + 1}]
        } else {
            regexp -start $at {[^\s{}:;(]+} $text word
            lappend result $word
            incr at [string length $word]
        }
    }
    return $result
}

# List every statement with the groups around it, numbering repeated groups.
proc statements {file} {
    set handle [open $file r]
    set words [tokens [read $handle]]
    close $handle
    set records {}
    set path {}
    set counts [dict create]
    set index 0
    set total [llength $words]
    while {$index < $total} {
        set word [lindex $words $index]
        if {$word eq "\}"} {
            set path [lrange $path 0 end-1]
            incr index
            continue
        }
        set next [lindex $words $index+1]
        if {[lindex $next 0] eq "ARGS" && [lindex $words $index+2] eq "\{"} {
            set head "${word}([lindex $next 1])"
            set key [list {*}$path $head]
            dict incr counts $key
            lappend path "$head#[dict get $counts $key]"
            lappend records [list $path group]
            incr index 3
        } elseif {[lindex $next 0] eq "ARGS"} {
            lappend records [list $path $word [lindex $next 1]]
            incr index 2
            if {[lindex $words $index] eq ";"} { incr index }
        } elseif {$next eq ":"} {
            set value {}
            incr index 2
            while {$index < $total && [lindex $words $index] ni {";" "\}"}} {
                lappend value [lindex $words $index]
                incr index
            }
            if {[lindex $words $index] eq ";"} { incr index }
            lappend records [list $path $word $value]
        } else {
            error "$file: cannot read the statement at '$word $next'"
        }
    }
    if {[llength $path] != 0} { error "$file: unbalanced groups" }
    return $records
}

proc in_power {record} { expr {[string match "*internal_power(*" [lindex $record 0]]} }
proc is_timing {record} { expr {[lindex $record end] eq "group" && [string match "timing()*" [lindex $record 0 end]]} }

puts "check_macro_liberty: reading [file tail $kit] and [file tail $copy]"
if {[catch {set expected [statements $kit]; set found [statements $copy]} message]} {
    puts "check_macro_liberty: FAIL: $message"
    exit 1
}

set faults 0
set power [llength [lmap record $found { if {[in_power $record]} { set record } else continue }]]
if {$power} {
    puts "check_macro_liberty: FAIL: the copy still has $power internal_power statements"
    incr faults
}

set expected [lmap record $expected { if {[in_power $record]} continue; set record }]
set arcs [llength [lmap record $expected { if {[is_timing $record]} { set record } else continue }]]
set copied [llength [lmap record $found { if {[is_timing $record]} { set record } else continue }]]
puts "check_macro_liberty: timing arcs: kit $arcs, copy $copied"
if {$arcs == 0} {
    puts "check_macro_liberty: FAIL: no timing arcs found in the kit's file"
    incr faults
}

set missing [lmap record $expected { if {$record in $found} continue; set record }]
set extra [lmap record $found { if {$record in $expected} continue; set record }]
foreach record [lrange $missing 0 9] { puts "  only in the kit:  $record" }
foreach record [lrange $extra 0 9] { puts "  only in the copy: $record" }
if {[llength $missing] || [llength $extra] || [llength $expected] != [llength $found]} {
    puts "check_macro_liberty: FAIL: [llength $missing] statements of the kit are missing or changed, [llength $extra] are new"
    incr faults
}

if {$faults} { exit 1 }
puts "check_macro_liberty: PASS: [llength $found] statements equal the kit's, internal power aside"
