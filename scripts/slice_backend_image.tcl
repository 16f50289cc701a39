# Picture of the routed top

source flow/common/platform.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_lef $::env(WINDOW_LEF)
read_def $::env(BUILD_DIR)/final.def

# Draw the signal routes and the cells, without fill and supplies
set image $::env(BUILD_DIR)/final.png
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $image
puts "image: wrote $image"
