# ----------------------------------------------------------------------------
# layout_picture.tcl
# Small PNG of a level's final layout
# ----------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach view $::env(PICTURE_LEFS) {
  read_lef $view
}
read_def $::env(PICTURE_DEF)

# about 450 pixels across a partition and 700 across the top
set box   [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
set wide  [expr {max([$box dx], [$box dy]) / double($units)}]
# the top's mesh would hide everything under it
set options {}
foreach layer [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : ""}] {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$wide / ([info exists ::env(PICTURE_HIDE)] ? 700.0 : 450.0)}] {*}$options $::env(PICTURE_PNG)
