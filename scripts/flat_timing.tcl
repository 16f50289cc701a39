# Flat timing session, one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

proc printed {command pattern} {
    with_output_to_variable text {uplevel #0 $command}
    if {![regexp $pattern $text -> value]} {
        error "cannot read '$command': $text"
    }
    return $value
}

# Write each side's worst and total negative slack
foreach {side delay} {setup max hold min} {
    set worst [printed "report_worst_slack -$delay -digits 3" {worst slack \S+ (\S+)}]
    set total [printed "report_tns -$delay -digits 3" {tns \S+ (\S+)}]
    set failing [sta::endpoint_violation_count $delay]
    puts "own: $mode $corner $side worst $worst ps, total $total ps, $failing failing endpoints"
    result slack $side $worst $total $failing
}

# Write the worst paths of each side, wherever they lie
foreach {side delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        result worst $side [get_property $end slack] [get_full_name $start] [get_full_name $finish] \
            [level_of $start] [level_of $finish]
    }
}

# Write the worst paths through a partition's pins
set boundary [get_pins -of_objects $partitions]
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        lappend rows [list [get_property $end slack] [get_full_name $start] [get_full_name $finish] \
            [level_of $start] [level_of $finish]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
        result crossing $side {*}$row
    }
    puts "own: $mode $corner $side [llength $ends] paths through [llength $boundary] partition pins"
}

result end
close $results
