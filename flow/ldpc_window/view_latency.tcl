# ldpc_window view latency for the top's tree

# The timing view gives the clock pin's earliest and latest sink as its clock tree latency.
# The earliest sinks are the register files, which hang on an early branch, so a top tree
# balanced to that figure clocks the partition's registers late. The 1.2 GHz grade's top tree
# balances to the registers instead. This session measures each register's arrival on the
# view's own parasitics, midway between early and late, and writes the registers' mean into
# the earliest table, which the tree builder balances to, and the latest register into the
# latest table.
source flow/common/platform.tcl
source flow/ldpc_window/libraries.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(CORNER)
set design ldpc_window
set view $views/${design}_$corner.lib

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach file [corner_liberty $tag] { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
read_db $build/final.odb
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Measure the registers' clock arrival
# Register files and the clock gates' own clock pins are left out.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [regsub -all {\\} [$inst getName] ""] }
}
set sum 0.0
set latest {}
set count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_full_name $cell] in $macros || [string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "view_latency: no rising clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    set sum [expr {$sum + $arrival}]
    set latest [expr {$latest eq {} ? $arrival : max($latest, $arrival)}]
    incr count
}
if {$count == 0} { error "view_latency: no register found" }
set mean [expr {$sum / $count}]
puts [format "view_latency: %s, %d registers, mean %.2f ps, latest %.2f ps" $corner $count $mean $latest]

# Shift each latency group to its figure for a sharp rising edge
# The falling table moves by the same amount.
set handle [open $view]
set text [read $handle]
close $handle
set table_values {\(\w+\) \{\s*values\("([-0-9.eE+,]+)}
foreach {side figure} [list min $mean max $latest] {
    set start [string first "timing_type : ${side}_clock_tree_path;" $text]
    if {$start < 0} { error "view_latency: no $side clock tree latency in $view" }
    set shift {}
    foreach table {cell_rise cell_fall} {
        if {![regexp -indices -start $start $table$table_values $text -> values]} {
            error "view_latency: no $table table of the $side clock tree latency in $view"
        }
        set old [split [string range $text {*}$values] ,]
        if {$shift eq {}} { set shift [expr {$figure - [lindex $old 0]}] }
        set new [lmap value $old { format %.2f [expr {$value + $shift}] }]
        set text [string replace $text {*}$values [join $new ,]]
        puts [format "view_latency: %s %s %s %.2f ps, was %.2f ps" $corner $side $table [lindex $new 0] [lindex $old 0]]
    }
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
