read_db $::env(RESULTS_DIR)/6_detail_place.odb
set block [ord::get_db_block]
set boxes_file $::env(RESULTS_DIR)/6_detail_place.boxes
set png_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_placed.png

# BOXES
# Pins are drawn 0.6 um wide so that they show at the picture's scale.
set listing [open $boxes_file w]
set die [$block getDieArea]
puts $listing "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set what [expr {[[$inst getMaster] isBlock] ? "macro" : "inst"}]
  puts $listing "$what [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $listing "pin [$bterm getName] [expr {$x - 300}] [expr {$y - 300}] [expr {$x + 300}] [expr {$y + 300}]"
  }
}
close $listing

exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/layout_image.py $boxes_file $png_file
puts "Picture: $png_file"
