foreach file $::env(PICTURE_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# supply straps would cover the cells and the signal wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
