# Clock arrivals at every register, one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Find the register files' cells, which are not registers of the tree
set memories {}
foreach file $macro_liberty {
    set stream [open $file]
    foreach {- name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $stream]] {
        lappend memories $name
    }
    close $stream
}
puts "own: register files left out: $memories"
result partitions {*}$partition_names

# Write the early and late latency of the active edge at each register's clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    set source [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
    set counted 0
    set left 0
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell ref_name] in $memories} {
                incr left
                continue
            }
            set early [expr {[get_property $pin arrival_min_$edge] - [dict get $source $edge]}]
            set late [expr {[get_property $pin arrival_max_$edge] - [dict get $source $edge]}]
            result arrival $name [level_of $pin] [get_full_name $pin] $edge $early $late
            incr counted
        }
    }
    puts "own: $name reaches $counted registers and $left register file pins"
}

result end
close $results
