set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/fakeram_256x128.lef $platform/fakeram_256x64.lef $platform/fakeram7_256x32.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options $::env(LAYOUT_IMAGE)
