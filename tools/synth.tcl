# Synthesis

set_thread_count $::env(THREADS)

# Read the standard cells first, since the first library sets the units, then the
# register files' run-time views.
source flow/common/platform.tcl
foreach file $liberty_slow { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text, in its own polarity, so that the layout's flops pair
# with the RTL's by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources and the functional constraints
set_reset_inputs $::env(SYNTH_RESETS)
set options {}
foreach module $::env(SYNTH_BLACKBOX) { lappend options -blackbox $module }
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set reports $::env(SYNTH_REPORTS)
synthesize -stages $reports/stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $reports/reference.findings $reports/reference.v
