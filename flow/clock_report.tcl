# Clock skew and insertion delay at the port registers

set stage $::env(STAGE)
set corner $::env(CORNER)
set design_db $::env(LAYOUT)/$stage.odb
set modes func
set corners [list $corner]
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set bound $::env(PORT_SKEW_LIMIT)

# Take parasitics from the routes
if {[file exists $layout/$stage.spef]} {
  read_spef $layout/$stage.spef
  set source "parasitics of $stage.spef"
} else {
  estimate_parasitics -placement
  set source "wires estimated from placement"
}
puts "Clock arrivals at the $corner corner after $stage, $source"

# Collect a clock's register clock pins
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Name the registers that a port's paths start or end at
proc port_registers {ports side} {
  set found {}
  foreach port $ports {
    if {$side eq "in"} {
      set paths [find_timing_paths -from $port -group_path_count 4096 -endpoint_path_count 1 -unconstrained]
    } else {
      set paths [find_timing_paths -to $port -group_path_count 4096 -endpoint_path_count 4096 \
        -unique_paths_to_endpoint -unconstrained]
    }
    foreach path $paths {
      if {$side eq "in"} {
        set pin [get_property $path endpoint]
      } else {
        set pin [get_property $path startpoint]
      }
      set inst [get_property $pin instance]
      if {$inst ne "" && [get_property [get_property $inst cell] is_sequential]} {
        dict set found [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $found]
}

# Compare each clock's port registers with its mean arrival
set failures 0
foreach clock {clk pclk tck} {
  set arrivals {}
  foreach pin [register_pins $clock] {
    dict set arrivals [get_full_name [get_property $pin instance]] [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathop::min {*}$values]
  set high [tcl::mathop::max {*}$values]
  set clock_ports [get_ports -quiet [get_property [get_clocks $clock] sources]]
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk tck}} {
      lappend inputs $port
    }
  }
  set registers [concat [port_registers $inputs in] [port_registers [all_outputs] out]]
  set port_low 1e30
  set port_high -1e30
  set worst ""
  set counted 0
  foreach name [lsort -unique $registers] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set arrival [dict get $arrivals $name]
    set port_low [expr {min($port_low, $arrival)}]
    set port_high [expr {max($port_high, $arrival)}]
    if {abs($arrival - $mean) > $bound} {
      incr failures
      if {$worst eq "" || abs($arrival - $mean) > abs([dict get $arrivals $worst] - $mean)} {
        set worst $name
      }
    }
    incr counted
  }
  puts [format "%s: %d register leaves, insertion delay mean %.1f ps, %.1f to %.1f ps" \
    $clock [llength $values] $mean $low $high]
  if {$counted} {
    puts [format "%s: %d port registers at %.1f to %.1f ps, %.1f to %+.1f ps from the mean (bound %.0f ps)" \
      $clock $counted $port_low $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}] $bound]
  } else {
    puts "$clock: no port registers found"
    incr failures
  }
  if {$worst ne ""} {
    puts [format "%s: worst port register %s at %+.1f ps" $clock $worst [expr {[dict get $arrivals $worst] - $mean}]]
  }
}

# Report the macros' lead and the clock pins' slew
set macro_mean [expr {0.0}]
set worst_slew 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
}
puts [format "clk: worst register clock pin slew %.1f ps" $worst_slew]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_macro]} {
    set pin [get_pins [get_full_name $inst]/clk]
    puts [format "  %-45s clock %.1f ps, slew %.1f ps" [get_full_name $inst] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# Give the verdict
if {$failures} {
  puts "CLOCK FAIL $failures port registers lie further than $bound ps from their clock's mean arrival"
  exit 1
}
puts "CLOCK PASS"
exit
