# Partition clock latency by tree and bank, one corner

# Read the layout and the corner's views
source $::env(OWN_CHECK_SETTINGS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach name {fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$name.lef }

# Read only the first release of each cell group, as sign-off does
set kept {}
foreach flavour {LVT RVT SLVT} {
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*]] {
        set group [regsub {_nldm_[0-9]+.*$} [file tail $file] ""]
        if {![dict exists $kept $group]} { dict set kept $group $file }
    }
}
if {![dict size $kept]} { error "own: no $corner_tag Liberty under $platform/lib/NLDM" }
foreach file [dict values $kept] { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
read_def $def
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Fail on a clock net without parasitics
# The netlists hold a few unloaded nets, such as a full adder's unused carry, that no
# extraction annotates, and those are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> bare]} { error "own: unread annotation report" }
set clock_bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set term [[ord::get_db_block] findITerm $name]
    if {$term eq "NULL"} { error "own: no pin $name in the layout" }
    set db_net [$term getNet]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { incr clock_bare }
}
puts "own: $bare driven nets without parasitics, $clock_bare of them clock nets"
if {$clock_bare} { error "own: $clock_bare clock nets have no parasitics" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $result w]
proc row {args} { puts $::out [join $args \t] }

# Trace each clock pin back to its gate or the port
# The chain lists every buffer and inverter between the register and its clock gate, or the
# clock port for the free tree, nearest the register first.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    format %.2f [expr {($early + $late) / 2.0}]
}
set chains {}
proc chain_of {term} {
    set chain {}
    set driver [driver_of $term]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list [$inst getName] $chain] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list "?[$inst getName]" $chain] }
        lappend chain [$inst getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return [list "?[$inst getName]" $chain] }
        set driver [driver_of $input]
    }
    list port $chain
}

# Write each register's arrival with its tree and clock buffers
set registers 0
set buffers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} { error "own: no instance for $name" }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind memory
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        set kind register
    }
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [chain_of $term] root chain
    foreach buffer $chain { dict set buffers $buffer 1 }
    row pin $kind $name [arrival $pin] $root [join $chain ,]
    incr registers
}

# Write each clock gate's arrival with its clock buffers
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pin [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
    if {$pin eq ""} { set pin [get_pins -quiet "$name/CLK"] }
    if {$pin eq ""} { error "own: no clock pin on $name" }
    lassign [chain_of [$inst findITerm CLK]] root chain
    foreach buffer $chain { dict set buffers $buffer 1 }
    row gate $name [centre $inst] [arrival $pin] $root [join $chain ,]
}

# Write each clock buffer's place and input arrival
foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    set pin [get_pins -quiet "[string map {\\ {}} $name]/A"]
    if {$pin eq ""} { set pin [get_pins -quiet "$name/A"] }
    if {$pin eq ""} { error "own: no input pin on $name" }
    row buffer $name [[$inst getMaster] getName] [centre $inst] [arrival $pin]
}
# Write the ends that miss hold, with the register that launches each path
if {$corner_tag eq "FF"} {
    set missed 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        row hold [get_full_name [$end instance]] [get_full_name $start] [format %.2f [get_property $path slack]]
        incr missed
    }
    puts "own: $missed ends miss hold"
}
close $out
puts "own: $registers clock pins and [dict size $buffers] clock buffers written to $result"
