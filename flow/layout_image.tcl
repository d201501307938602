# Layout picture

source flow/settings.tcl
set stage $::env(IMAGE_STAGE)

# Read the kit and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# Draw cells, macros and pins without the supply grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage/layout.png
puts "image: $build_dir/$stage/layout.png"
