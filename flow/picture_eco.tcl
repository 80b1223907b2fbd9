# ECO cells picture

set platform $::env(PLATFORM_DIR)
set layout $::env(ECO_PICTURE_LAYOUT)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $layout/final.def
set block [ord::get_db_block]

# Find the box around the added cells, with a margin of 6 um
set scale [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach instance [$block getInsts] {
  if {[string match eco_* [$instance getName]]} {
    set box [$instance getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {6 * $scale}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($scale)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($scale)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($scale)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($scale)}]]
puts "ECO cells in $area um"

# Draw the added cells in their neighbourhood
save_image -area $area -resolution 0.04 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $layout/eco.png
exit
