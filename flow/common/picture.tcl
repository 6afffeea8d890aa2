# LAYOUT PICTURE
# Draws a level's final DEF without fill, power straps or the cells' own pins, so that
# macros, cells and signal routing stand out.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_IMAGE)
