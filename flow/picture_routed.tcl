# Routed layout pictures

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $layout/$::env(PICTURE_INPUT).def
set plain {{Nets/Power false} {Nets/Ground false}}
set options [concat {*}[lmap option $plain {list -display_option $option}]]

# Draw the routed layout
if {$::env(PICTURE) eq "layout"} {
  save_image -resolution 0.35 {*}$options $layout/final.png
  exit
}

# Draw the global route's congestion
# The map comes from a global route of the layout after the clock tree, with the flow's layers and
# reserves, so that it shows the demand that detailed routing started from.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion
lappend plain {{Heat Maps/Routing Congestion} true}
set options [concat {*}[lmap option $plain {list -display_option $option}]]
save_image -resolution 0.3 {*}$options $layout/congestion.png
exit
