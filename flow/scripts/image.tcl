# =============================================================================
# image.tcl  Placed layout picture
# =============================================================================
# Cell outlines do not compress, so the picture shows the placement density
# in 3 um bins over the macros instead.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild
save_image -width 640 \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(LEVEL_OUT)/place/$::env(DESIGN_NAME)_placed.png
