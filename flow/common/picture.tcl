# LAYOUT PICTURE
# Draws a level's final DEF without fill, power straps or the cells' own pins, so that
# macros, blocks and routing stand out. A partition's picture shows its memories and clock
# tree alone, since at this size its cells and signal wires fill the whole core.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false}]
set width 800
if {!$::env(PICTURE_SIGNALS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Instances/StdCells/* false}
  set width 500
}
save_image -width $width {*}$options $::env(PICTURE_IMAGE)
