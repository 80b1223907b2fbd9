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

# Collect a clock's register clock pins with their arrival after the edge that clocks them
# A register that the falling edge clocks counts from that edge, half a period after the rise. At its
# pin that edge is the later of the two transitions, and the rising edge the earlier, whichever cell
# edge and inversions lie between.
proc register_arrivals {clock} {
  set arrivals {}
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock $clock -${edge}_clock $clock -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      if {[string match fakeram* [get_property $inst ref_name]]} {
        continue
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$edge eq "rise"} {
        set arrival [expr {min($rise, $fall)}]
      } else {
        set arrival [expr {max($rise, $fall) - $half}]
      }
      dict set arrivals [string map {\\ {}} [get_full_name $inst]] $arrival
    }
  }
  return $arrivals
}

source [file dirname [info script]]/port_registers.tcl
set port_registers [port_registers]
puts "[llength $port_registers] registers stand behind the ports' logic"

# Compare each clock's port registers with its mean arrival
set failures 0
foreach clock {clk pclk tck} {
  set arrivals [register_arrivals $clock]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set port_low 1e30
  set port_high -1e30
  set worst ""
  set counted 0
  set falling {}
  foreach pin [all_registers -clock $clock -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [string map {\\ {}} [get_full_name [get_property $pin instance]]] 1
  }
  set falling_offsets {}
  foreach name $port_registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set arrival [dict get $arrivals $name]
    if {[dict exists $falling $name]} {
      lappend falling_offsets [expr {$arrival - $mean}]
    }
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
  if {[llength $falling_offsets]} {
    puts [format "%s: %d of them at the falling edge, %+.1f to %+.1f ps from the mean" $clock \
      [llength $falling_offsets] [tcl::mathfunc::min {*}$falling_offsets] [tcl::mathfunc::max {*}$falling_offsets]]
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
set block [ord::get_db_block]

# Follow a gated clock through buffers and inverters to its sinks' clock pins
proc branch_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Report each macro's lead over its input registers
# The lead runs from the wrapper's request registers to the macro's clock pin, through the macro's
# clock gate.
puts "Macro clocks: gate clock pin, macro clock pin, lead over the input registers' mean and earliest"
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set wrapper [string range $name 0 end-8]
  set pin [get_pins $name/clk]
  set gate_pin [get_pins $wrapper.u_macro_gate.u_icg/CLK]
  set times {}
  foreach register [get_cells -quiet [list $wrapper.ce_q* $wrapper.we_q* $wrapper.addr_q* $wrapper.wd_q*]] {
    lappend times [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "  %-45s gate %.1f ps, macro %.1f ps, slew %.1f ps, lead %.1f ps over %d registers (%.1f ps over the earliest)" \
    $name [get_property $gate_pin arrival_max_rise] $arrival [get_property $pin slew_max_rise] \
    [expr {$mean - $arrival}] [llength $times] [expr {$earliest - $arrival}]]
}

# Report each gated branch
puts "Gated branches of clk: gate clock pin, sinks' insertion delay and worst slew"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set gate_pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
  set times [lmap sink $sinks {get_property $sink arrival_max_rise}]
  set slews [lmap sink $sinks {get_property $sink slew_max_rise}]
  puts [format "  %-52s gate %.1f ps, %4d sinks at %.1f ps mean, %.1f to %.1f ps, slew %.1f ps" \
    [string map {\\ {}} $name] [get_property $gate_pin arrival_max_rise] [llength $sinks] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$slews]]
}

# Give the verdict
if {$failures} {
  puts "CLOCK FAIL $failures port registers lie further than $bound ps from their clock's mean arrival"
  exit 1
}
puts "CLOCK PASS"
exit
