# Layout picture

# Inputs: IMAGE_DEF, IMAGE_LEFS (a list) and IMAGE_OUTPUT; runs in the open tool's GUI without a display
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
save_image -width 900 $::env(IMAGE_OUTPUT)
puts "layout_image: wrote $::env(IMAGE_OUTPUT)"
