foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and the M5 straps, without the M1 and M2 rails
save_image -width 480 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/M4 false} \
  $::env(IMAGE)
