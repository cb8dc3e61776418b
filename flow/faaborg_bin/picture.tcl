foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(LAYOUT_IMAGE)
