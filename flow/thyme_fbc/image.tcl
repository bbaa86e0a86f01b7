read_db $::env(THYME_FBC_BUILD)/3_place.odb

# cells and signal pins over the outline, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {[$die xMin] / $units - $margin}] [expr {[$die yMin] / $units - $margin}] \
  [expr {[$die xMax] / $units + $margin}] [expr {[$die yMax] / $units + $margin}]]
save_image -area $area -width 1400 $::env(THYME_FBC_BUILD)/reports/3_place.png
