foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, signal and clock wires; supply straps would hide the rest
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Blockages/Routing false} \
  -display_option {Layers/M8 false} \
  $::env(PICTURE_PNG)
