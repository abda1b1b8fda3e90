# picture of the routed top
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The M8 and M9 mesh covers most of the die, so the supply nets and the fill are left out
# to show the partitions, the strips and the signal routing.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(LAYOUT_IMAGE)
