# Functional ECO on the routed layout

set design_db $::env(ECO_START)
set modes func
set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Find an instance by its name in a synthesized netlist
proc find_instance {name} {
  set name [string trimright [string trimleft $name "\\"]]
  foreach candidate [list [string map {\[ \\\[ \] \\\]} $name] $name] {
    set instance [$::block findInst $candidate]
    if {$instance != "NULL"} {
      return $instance
    }
  }
  error "ECO: no instance $name in the layout"
}

# Read the patch and find the nets that it names before anything changes
set patch [open $::env(ECO_PATCH)]
set edits [split [string trim [read $patch]] "\n"]
close $patch
set nets [dict create]
foreach edit $edits {
  set words [regexp -inline -all {\S+} $edit]
  set source [lrange $words 3 end]
  if {[lindex $words 0] ni {connect reconnect} || [dict exists $nets $source]} {
    continue
  }
  switch [lindex $source 0] {
    pin {
      set iterm [[find_instance [lindex $source 1]] findITerm [lindex $source 2]]
      dict set nets $source [$iterm getNet]
    }
    port {
      dict set nets $source [[$block findBTerm [lindex $source 1]] getNet]
    }
  }
}
puts "ECO: [llength $edits] edits, [dict size $nets] nets of the layout named"

# Keep the placement of every cell, to put it back after legalizing the new ones
set placed [dict create]
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [$instance getPlacementStatus]
}

# Route incrementally from here
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer M5
global_route -start_incremental

# Add the cells and connect them
set added {}
set touched {}
set old_nets {}
proc net_of {source} {
  if {[lindex $source 0] eq "net"} {
    set net [$::block findNet [lindex $source 1]]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $::block [lindex $source 1]]
    }
    return $net
  }
  return [dict get $::nets $source]
}
foreach edit $edits {
  set words [regexp -inline -all {\S+} $edit]
  switch [lindex $words 0] {
    cell {
      set master [[ord::get_db] findMaster [lindex $words 2]]
      lappend added [odb::dbInst_create $block $master [lindex $words 1]]
    }
    connect {
      set net [net_of [lrange $words 3 end]]
      [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]] connect $net
      lappend touched [$net getName]
    }
    reconnect {
      set iterm [[find_instance [lindex $words 1]] findITerm [lindex $words 2]]
      lappend old_nets [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
      set net [net_of [lrange $words 3 end]]
      $iterm connect $net
      lappend touched [$net getName]
    }
  }
}
puts "ECO: [llength $added] cells added"

# Size an added clock inverter and feed it from one level up the tree
# This runs only where the patch adds an inverter below a clock, as synthesis does for a flop with an
# asynchronous clear that moves to the falling edge. The cone copy reuses a layout net of the same
# function, so where the tree already has such a branch (the TAP's update flops below tck) the flops
# join it and no inverter is added. At SS the tree's buffers pass the falling edge some 25 ps after
# the rising one and an inverter adds 20 ps, so hung below a leaf the flops stood over the port
# registers' 30 ps bound. Skipping the leaf buffer gains about 20 ps.
foreach instance $added {
  if {![string match INV* [[$instance getMaster] getName]]} {
    continue
  }
  set net [[$instance findITerm Y] getNet]
  set clock_sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clock_sinks
    }
  }
  if {$clock_sinks == 0} {
    continue
  }
  $instance swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_INVERTER)]
  puts "ECO: [$instance getName] drives $clock_sinks clock pins as $::env(ECO_CLOCK_INVERTER)"

  set input [$instance findITerm A]
  set leaf_net [$input getNet]
  set leaf_buffer {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set upper_net [[$leaf_buffer findITerm A] getNet]
  $input disconnect
  $input connect $upper_net
  lappend touched [$leaf_net getName] [$upper_net getName]
  puts "ECO: [$instance getName] takes its clock from [$upper_net getName], ahead of [$leaf_buffer getName]"
}

# Remove the gates that drive nothing now
set removed 0
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input != "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      lappend touched [$input getName]
    }
  }
  puts "ECO: removed [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "ECO: $removed dead cells removed"

# Put each new cell at the middle of the cells that it connects
foreach pass {1 2} {
  foreach instance $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $instance && ($pass == 2 || $neighbour ni $added)} {
          lassign [$neighbour getLocation] neighbour_x neighbour_y
          set x [expr {$x + $neighbour_x}]
          set y [expr {$y + $neighbour_y}]
          incr count
        }
      }
    }
    if {$count} {
      $instance setLocation [expr {$x / $count}] [expr {$y / $count}]
      $instance setPlacementStatus PLACED
    }
  }
}

# Clear the fill around each new cell
# Only fill gives way, so that no cell of the released layout moves.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {4 * $row_height}]
set cleared 0
foreach instance $added {
  lassign [$instance getLocation] x y
  foreach fill [$block getInsts] {
    if {![string match {FILLER*} [$fill getName]]} {
      continue
    }
    set box [$fill getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach &&
        [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $fill
      incr cleared
    }
  }
}
puts "ECO: $cleared fill cells cleared"

# Legalize the new cells with every other cell locked
foreach instance [$block getInsts] {
  if {$instance ni $added} {
    $instance setPlacementStatus LOCKED
  }
}
detailed_placement
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $placed $name]} {
    $instance setPlacementStatus [dict get $placed $name]
  }
}
check_placement -verbose

# Route the touched nets again
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"
file delete -force $layout/congestion.rpt
global_route -end_incremental -congestion_report_file $layout/congestion.rpt
if {![file exists $layout/congestion.rpt]} {
  set report [open $layout/congestion.rpt w]
  puts $report "Global route: no gcell edge over the adjusted capacity"
  close $report
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $layout/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "ECO: routed after [expr {[clock seconds] - $start}] s"

# Fill the gaps
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Save the layout
write_db $layout/eco.odb
write_def $layout/eco.def
puts "ECO: done after [expr {[clock seconds] - $start}] s"
exit
