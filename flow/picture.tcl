# Layout picture

set kit $::env(KIT_PLATFORM)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Show the floorplan: macros, cells, the notch and the pins, without wires
set options {}
foreach {control value} {
  "Shape Types/Routing/*" false "Nets/Power" false "Nets/Ground" false
  "Instances/Physical/*" false "Misc/Instances/*" false "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1400 {*}$options [file normalize $::env(PICTURE_PNG)]
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: no image written"
}
