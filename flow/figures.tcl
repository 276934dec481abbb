# Picture of the placed layout

read_db $::env(FIGURE_DB)
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]

# Shade the cell density in 20 um bins
# Standard cells are too small to draw at this scale, so the density map
# stands in for them.
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild

# Draw macros, pins and the density, about 800 pixels tall
save_image -resolution [expr {$height / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(FIGURE_PNG)
puts "figures: wrote $::env(FIGURE_PNG)"
