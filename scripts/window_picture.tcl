# Layout picture

foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF)

# Draw cells, macros and signal wires, without the supply straps that would hide them
puts "window_picture: drawing $::env(DEF)"
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
puts "window_picture: wrote $::env(PICTURE)"
