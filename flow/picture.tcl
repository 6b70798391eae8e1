# Layout picture

set kit $::env(KIT_PLATFORM)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Drop the power grid from this session, so cells and macros show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1400 [file normalize $::env(PICTURE_PNG)]
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: no image written"
}
