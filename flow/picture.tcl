# Layout picture of a DEF

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_SC_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so the picture leaves them out. Cells of a
# few pixels or less are not drawn at all, hence the width.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $::env(PICTURE_PNG)
