# Flat design of both levels

source $::env(OWN_CHECK_SETTINGS)
set results [open $result w]

proc result {args} {
    puts $::results [join $args \t]
}

# Read the corner's Liberty for every threshold flavour
# Only the first release of each cell group is read, as sign-off does, since SIMPLE RVT
# also ships a later fast file whose tables differ.
set kept {}
foreach flavour {LVT RVT SLVT} {
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*]] {
        set group [regsub {_nldm_[0-9]+.*$} [file tail $file] ""]
        if {![dict exists $kept $group]} { dict set kept $group $file }
    }
}
if {[dict size $kept] == 0} {
    error "no $corner_tag Liberty under $platform/lib/NLDM"
}
foreach file [dict values $kept] { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }

# Link the top over the partition's netlist
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top
set partitions [get_cells -filter "ref_name == $block" *]
set partition_names [lmap cell $partitions { get_full_name $cell }]
puts "own: $top links [llength $partitions] copies of $block: $partition_names"
if {[llength $partitions] == 0} {
    error "$top holds no instance of $block"
}

# Read the parasitics, the partition's once for each copy
read_spef $top_spef
foreach name $partition_names {
    read_spef -path $name $block_spef
}

# Count drivers of a net that no file annotates
# The netlists hold a few cells whose output drives nothing, such as buffers and the unused
# carry of a full adder, and those are left out, since an unloaded net has nothing to route.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set bare {}
set counting ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line -> unannotated]} {
        set counting full
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
        set counting partial
    } elseif {[string trim $line] ne "" && $counting ne ""} {
        set pin [get_pins -quiet [string trim $line]]
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {$net ne ""} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$counting eq "partial" || [llength $loads] > 0} {
            lappend bare [string trim $line]
        }
    }
}
puts "own: $unannotated drivers without parasitics, $partial in part, [llength $bare] of them drive a net"
result annotation $unannotated $partial [llength $bare] [lrange $bare 0 9]

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the partition copy that holds a pin, or the top
proc level_of {pin} {
    set name [get_full_name $pin]
    foreach partition $::partition_names {
        if {[string match "$partition/*" $name]} { return $partition }
    }
    return $::top
}
