# Layout picture

# Inputs: IMAGE_DEF, IMAGE_LEFS (a list) and IMAGE_OUTPUT; runs in the open tool's GUI without a display
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
# Leave out the supply straps, which hide the macros and pins at this size
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/names false} $::env(IMAGE_OUTPUT)
puts "layout_image: wrote $::env(IMAGE_OUTPUT)"
