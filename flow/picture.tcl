# =============================================================================
#  picture.tcl  --  PNG of a saved stage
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

# Rows, rails, signal wires and the top's M8 and M9 straps are left out, so
# that the cells, macros, pins and lower straps stay readable.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
