foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1000 $::env(PICTURE_OUT)
