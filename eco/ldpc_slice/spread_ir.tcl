# ldpc_slice static drop with the partitions' current spread

source flow/common/platform.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_lef $::env(WINDOW_LEF)
foreach file $liberty_slow { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
read_liberty $::env(WINDOW_LIB)
read_db $::env(SPREAD_DB)
set block [ord::get_db_block]
set out $::env(SPREAD_OUT)
file mkdir $out

# Use the kit's sheet and via resistances, as the sign-off IR check does
# The platform gives M8 and M9 none, which stops the analysis (PSM-0021).
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $value
}

# Load each cell with its power from the top's sign-off run
# The register files count 3 mW each on top of that, and each partition counts its own
# sign-off run's power, which the solver spreads over the partition's supply pins.
set ram_mw 3.0
set fd [open $::env(TOP_POWER)]
gets $fd
set loaded 0
set total 0.0
while {[gets $fd line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage watts
    if {$cell eq "ldpc_window"} continue
    if {[string match fakeregfile_* $cell]} { set watts [expr {$watts + $ram_mw * 1e-3}] }
    if {$watts <= 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spread: no instance $name in the database" }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    incr loaded
}
close $fd
set window_mw $::env(WINDOW_MW)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_window"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$window_mw * 1e-3}]
    set total [expr {$total + $window_mw * 1e-3}]
    incr loaded
}
puts "spread: $loaded instances loaded, [format %.2f [expr {$total * 1e3}]] mW, [format %.2f $window_mw] mW a partition"

# Solve each rail from its bumps at the slow corner's supply
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(SOURCES)/$net.vsrc -voltage_file $out/$net.voltage.csv
}
