# Floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set clearance $::env(EDGE_CLEARANCE)
set channel $::env(CHANNEL_WIDTH)

# Sum the netlist's area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $master]
  if {$twin ne "" && ![scan_exempt $inst]} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
puts [format "Cells %.0f um2, scan flops add %.0f um2, the clock tree and repair give %.0f um2" \
  $cell_area $scan_area $::env(CELL_AREA)]
puts [format "Macros %.0f um2" $macro_area]
set grown_area $::env(CELL_AREA)

# Size the core for the target utilization
# The core is whole rows and sites, and an even row count keeps 1.5:1 exact. The count is rounded to
# the nearer even number, so the utilization lies within a row pair of the target. Taps depend on the
# outline, so the outline is found again until it settles.
set site_width 0.054
set row_height 0.27
set ratio $::env(ASPECT_RATIO)
set target [expr {$::env(UTILIZATION) / 100.0}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($grown_area + $macro_area + $tap_area) / $target}]
  set rows [expr {2 * round(sqrt($core_area / $ratio) / $row_height / 2)}]
  set sites [expr {round($ratio * $rows * $row_height / $site_width)}]
  set width [expr {$sites * $site_width}]
  set height [expr {$rows * $row_height}]
  set taps_per_row [expr {ceil($width / $::env(TAP_DISTANCE)) + 2}]
  set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}

# Add the die margin
# The margin is whole rows and M4 track steps (2.16 um), so that a macro flush with the core is on
# track, and the side margins are 1.5 times as wide, so that die and core share the outline's ratio.
set margin_y 2.16
set margin_x [expr {$ratio * $margin_y}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "Core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, %.3f:1" \
  $width $height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Expected utilization %.1f%% after the clock tree" \
  [expr {100.0 * ($grown_area + $macro_area + $tap_area) / ($width * $height)}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Snap to the M4 track step
# The macro pins lie 0.06 um above a multiple of 0.048 um, so an origin on that step puts every pin on a track.
proc track_step {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Measure a macro in microns
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one macro with its halo
proc put_macro {inst x y orient} {
  global dbu halo
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x [track_step $y]] -orientation $orient
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "  %-45s %-16s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [[$inst getMaster] getName] \
    $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  return $box
}

# Place the reference macros
# Pairs face each other across a channel, the west macro mirrored so that its pins face east, and the
# backs of neighbouring pairs abut. The groups abut too where the gap between them would be too narrow
# for rows with taps. In two tiers each group's second pair stands under its first, their channels in
# line, so that one channel carries the fill data down and the read words out through both tiers.
puts "Macros:"
lassign [macro_size [find_instance fakeram_256x64 u_reference_store/u_bank_a0/u_macro]] reference_width reference_height
set tiers $::env(REFERENCE_TIERS)
set tier_pairs [expr {4 / $tiers}]
set pair_width [expr {2 * $reference_width + $channel}]
set row_y [track_step [expr {$y1 - $::env(NORTH_BAND) - $reference_height}]]
set edge [expr {$clearance + $halo}]
set middle [expr {$width - 2 * $edge - $tier_pairs * $pair_width}]
if {$middle < $clearance + 2 * $halo} {
  set middle 0.0
  set edge [expr {($width - $tier_pairs * $pair_width) / 2}]
}
if {$edge < $clearance + $halo} {
  error "the core is too narrow for $tier_pairs reference pairs side by side"
}
puts [format "  %d tiers, %.2f um between the groups, %.2f um from each tier to each side" $tiers $middle $edge]
set channels {}
set group_pairs [expr {$tier_pairs / 2}]
for {set tier 0} {$tier < $tiers} {incr tier} {
  set x [expr {$x0 + $edge}]
  set y [track_step [expr {$row_y - $tier * ($reference_height + $::env(TIER_GAP))}]]
  set first [expr {$tier * $group_pairs}]
  set pairs [concat [lrange {{a0 a1} {a2 a3}} $first [expr {$first + $group_pairs - 1}]] \
    [lrange {{b0 b1} {b2 b3}} $first [expr {$first + $group_pairs - 1}]]]
  foreach pair $pairs {
    lassign $pair west east
    put_macro [find_instance fakeram_256x64 u_reference_store/u_bank_$west/u_macro] $x $y MY
    set x [expr {$x + $reference_width}]
    lappend channels [list $x $y [expr {$x + $channel}] [expr {$y + $reference_height}]]
    set x [expr {$x + $channel}]
    put_macro [find_instance fakeram_256x64 u_reference_store/u_bank_$east/u_macro] $x $y R0
    set x [expr {$x + $reference_width}]
    if {$west eq "a[expr {2 * $first + 2 * $group_pairs - 2}]"} {
      set x [expr {$x + $middle}]
    }
  }
}
set row_y $y

# Place the accumulation pair
# Its channel is left open to the placer, so that the accumulator's registers stand between the pins of
# both banks and only the blend's inputs and outputs leave the channel.
lassign [macro_size [find_instance fakeram7_64x256 u_accumulator/u_bank0/u_macro]] accumulation_width accumulation_height
set accumulation_channel $::env(ACCUMULATION_CHANNEL)
set x [expr {$x1 - 2 * $accumulation_width - $accumulation_channel}]
put_macro [find_instance fakeram7_64x256 u_accumulator/u_bank0/u_macro] $x $y0 MY
set x [expr {$x + $accumulation_width + $accumulation_channel}]
put_macro [find_instance fakeram7_64x256 u_accumulator/u_bank1/u_macro] $x $y0 R0

# Place the template and boundary macros
# Each faces the core, so that its pins point away from the edge. The boundary macro stands just above
# the accumulation pair, which leaves the east edge above it to the prediction pins. The gap of one
# halo keeps their power grids apart, which would otherwise leave the boundary macro's lowest supply
# pins unjoined.
lassign [macro_size [find_instance fakeram7_128x64 u_template_match/u_template_ram/u_macro]] small_width small_height
set template_box [put_macro [find_instance fakeram7_128x64 u_template_match/u_template_ram/u_macro] \
  $x0 [expr {$y0 + 0.4 * ($row_y - $y0) - $small_height / 2}] MY]
set boundary_box [put_macro [find_instance fakeram7_128x64 u_obmc_blender/u_boundary_ram/u_macro] \
  [expr {$x1 - $small_width}] [expr {$y0 + $accumulation_height + $halo}] R0]

# Keep the placer out of the channels
# Soft blockages stop global placement only, so legalization and repair can still use the rows there.
foreach box $channels {
  create_blockage -region $box -soft
}

# Cut rows and insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Fence one write-back stage
proc fence_stage {name flops xlow xhigh ylow yhigh} {
  global dbu block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($xlow * $dbu)}] [expr {round($ylow * $dbu)}] \
    [expr {round($xhigh * $dbu)}] [expr {round($yhigh * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $flops] $xlow $ylow $xhigh $yhigh]
}

# List the ports behind a net
proc ports_behind {net} {
  set ports [lmap term [$net getBTerms] {$term getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      lappend ports {*}[lmap term [$input getBTerms] {$term getName}]
    }
  }
  return $ports
}

# Find the write-back stages from the ports
# The first stage's flops take wb_in from the port, and the second stage holds the pipe's other flops.
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![under_path $inst $::env(WRITEBACK)] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -glob [ports_behind [[$inst findITerm D] getNet]] {wb_in\[*}] >= 0} {
    lappend first_stage $inst
  } else {
    lappend second_stage $inst
  }
}
set bits [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {wb_in\[*}]]
foreach stage {first_stage second_stage} {
  if {[llength [set $stage]] != $bits} {
    error "found [llength [set $stage]] flops of the write-back $stage, expected $bits"
  }
}

# Add each stage's output inverters
# The flops have only an inverted output, so synthesis put an inverter behind each. In the fence it
# drives the link or the port from beside its flop, so that the bus crosses the fence edge once.
proc output_inverters {flops} {
  set found {}
  foreach inst $flops {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} [[$sink getMaster] getName]]} {
        lappend found $sink
      }
    }
  }
  return $found
}
foreach stage {first_stage second_stage} {
  set inverters [output_inverters [set $stage]]
  if {[llength $inverters] != $bits} {
    error "found [llength $inverters] output inverters of the write-back $stage, expected $bits"
  }
  lappend $stage {*}$inverters
  set ${stage}_inverters $inverters
}

# Drive each link across the row from a stronger inverter
# The placement script keeps the links from repair.
set link_driver [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
foreach inverter $first_stage_inverters {
  $inverter swapMaster $link_driver
}

# Fence the stages at the ends of the row
# The band above the row carries the bus from one fence to the other.
set fence_bottom [expr {$row_y - $halo}]
fence_stage WB1 $first_stage $x0 [expr {$x0 + $edge - $halo}] $fence_bottom $y1
fence_stage WB2 $second_stage [expr {$x1 - $edge + $halo}] $x1 $fence_bottom $y1

# Place the pins where release 1.3 has them
# The chip's six placements and its routing to the block rest on release 1.3's pins and their order, so
# every signal pin is placed from the PIN sections of that release's LEF, on its layer and at its
# place. Those positions came from the sides that the specification gives each interface: commands
# and templates on the west below the write-back pins, prediction on the east, AXI on the north between
# the fences, and the slow ports, clocks and resets on the south's west half.
set reference [open $::env(PIN_REFERENCE)]
set pin ""
set placed_pins 0
suppress_message PPL 70
foreach line [split [read $reference] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
    set pin ""
  } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
    set pin_layer $layer
  } elseif {$pin ne "" && [regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} {
      error "the pin reference names $pin, which the netlist does not have"
    }
    place_pin -pin_name $pin -layer $pin_layer \
      -location [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] \
      -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
    incr placed_pins
    set pin ""
  }
}
close $reference
unsuppress_message PPL 70
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
    error "no place for pin [$port getName] in $::env(PIN_REFERENCE)"
  }
}
puts "Placed $placed_pins pins from $::env(PIN_REFERENCE)"

# Build the grid and swap the flops
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/scan_swap.tcl

# Save the floorplan
report_design_area
write_db $layout/floorplan.odb
write_def $layout/floorplan.def
exit
