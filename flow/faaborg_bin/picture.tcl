foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the whole die, so they are left out.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
