# Platform views for layout

source flow/common/platform.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }

# Read the slow corner, which is the one the targets name.
foreach file $liberty_slow { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
