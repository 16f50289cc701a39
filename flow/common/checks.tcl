# Stage checks

# Fail on any endpoint, clock or loop problem that the timer reports
proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "checks: the constraints leave problems (above)"
    }
    puts "checks: constraints clean"
}

# Fail on a macro that is unplaced, off the core, off the grid or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "checks: macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "checks: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "checks: [llength $boxes] macros legal"
}

# Fail on any supply pin left off its net
proc check_supplies {} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr loose
                if {$loose <= 5} { puts "checks: [$inst getName]/[[$term getMTerm] getName] is on no net" }
            }
        }
    }
    if {$loose} {
        error "checks: $loose supply pins are on no net"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
    puts "checks: supplies connected"
}
