foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# blocks and cells, without the grid
save_image -width 1600 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  $::env(IMAGE)
