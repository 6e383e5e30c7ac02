set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PNR_DEF)

# fill cells only make noise in a picture this small
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match FILLER* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# cells, macros and the clock tree, without the grid and the signal wires, 1000 pixels wide
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr { [ord::dbu_to_microns [$die dx]] / 1000.0 }] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PNR_PNG)
