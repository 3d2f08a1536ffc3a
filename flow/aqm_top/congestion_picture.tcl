# =============================================================================
#  congestion_picture.tcl  --  PNG of the top's global-route congestion
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
foreach block [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $block
}
read_def $::env(PICTURE_DEF)

# The router's congestion report is read as a marker category, so each
# congested gcell edge is drawn over the partitions and banks. Signal wires,
# rows and the supply straps are left out.
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION_REPORT)]
puts "congestion_picture: [$category getMarkerCount] markers"
gui::select_marker_category $category
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
gui::fit
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
exit
