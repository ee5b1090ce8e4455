set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach file $::env(PICTURE_LEFS) {
    read_lef $file
  }
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
