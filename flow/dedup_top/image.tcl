# Layout picture

foreach lef $::env(TOP_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# Draw cell density over the blocks, without the supply mesh
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_IMAGE)
puts "image: $::env(TOP_IMAGE)"
