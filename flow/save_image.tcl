# ==============================================================================
# save_image.tcl
# Picture of the placed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Every layer but M7 is left out, so the rows, macros and the upper routing
# show through the supply mesh on M8 and M9.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
