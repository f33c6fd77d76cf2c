# ----------------------------------------------------------------------------
# eco_picture.tcl
# PNG of an ECO region with its spares and nets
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

# ECO nets in one colour, the spares that they use in another. Spares of
# an earlier ECO, which a later list names where it rewired them, are left
# out.
proc listed_spares {file} {
  set names {}
  foreach line [split [read [open $file]] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lassign [split $line "\t"] inst pin net
    if {$inst ni $names} { lappend names $inst }
  }
  return $names
}
set before {}
if {[info exists ::env(PICTURE_SPARES_BEFORE)]} {
  foreach file $::env(PICTURE_SPARES_BEFORE) { lappend before {*}[listed_spares $file] }
}
set spares {}
foreach inst [listed_spares $::env(PICTURE_SPARES)] {
  if {$inst ni $before} { lappend spares $inst }
}
set nets {}
foreach line [split [read [open $::env(PICTURE_NETS)]] "\n"] {
  if {$line ne "" && ![string match spare_g*_tie*_net $line]} { lappend nets $line }
}
foreach net $nets { select -type Net -name $net -highlight 0 }
foreach inst $spares { select -type Inst -name $inst -highlight 1 }

# each used group labelled at its spares, which are too small to see
set units [[ord::get_db_block] getDbUnitsPerMicron]
set groups {}
foreach inst $spares {
  regexp {^spare_(g[0-9]+)_} $inst -> group
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
dict for {group points} $groups {
  lassign $points x y
  gui::add_label $x $y "$group ([expr {[llength $points] / 2}])" "center" "white" 14
}

# signal wiring and the mesh stay hidden, so that the ECO's nets show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
