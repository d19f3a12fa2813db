# ============================================================================
# picture.tcl  Picture of the finished top from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# Stops and cells with the top's own routing, from M4 up, which the buses take;
# the grid, fill and lower layers are left out so that the buses show
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_IMAGE)
