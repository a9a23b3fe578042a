read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(TOP_STAGE).def

# drawn three times as wide as the picture, since cells smaller than a few
# pixels are left out of the drawing
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/$::env(TOP_STAGE)_wide.png
