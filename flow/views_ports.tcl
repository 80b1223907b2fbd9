# Port slack and arcs

# Write each port's worst setup and hold path as slack and arc
# A boundary pin is the port itself in the flat design and the view's pin in the small top. An input's
# arc runs from its boundary pin to the check, less the capture edge, and an output's from the launch
# edge to its boundary pin, at the latest arrival for setup and the earliest for hold. The clock tree is
# in the design when flat, and in the view's arcs in the top. An input's arrival at its boundary pin is
# kept as well, so that the chip's driver delay can be told apart from the view's arc.
proc report_port_timing {file boundary tree} {
  set record [open $file w]
  puts $record "port\tside\tslack_ps\tarc_ps\tboundary_ps"
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    port_paths $record $port input [find_timing_paths_per_side -from [get_ports $port]] $boundary $tree
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    port_paths $record $port output [find_timing_paths_per_side -to [get_ports $port]] $boundary $tree
  }
  close $record
}

# Find the worst path of each side, with path delays apart
# Every set_max_delay of the constraints bounds a crossing without clock latency, which a Liberty check
# cannot hold apart from the latency in its arc. Such paths go to their own rows, max_delay and
# min_delay, so that they never hide an ordinary path of the same port.
proc find_timing_paths_per_side {args} {
  set found {}
  foreach side {max min} {
    set worst [dict create ordinary "" path_delay ""]
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set kind [expr {[$path is_path_delay] ? "path_delay" : "ordinary"}]
      set held [dict get $worst $kind]
      if {$held eq "" || [$path slack] < [$held slack]} {
        dict set worst $kind $path
      }
    }
    dict set found [dict get {max setup min hold} $side] [dict get $worst ordinary]
    if {[dict get $worst path_delay] ne ""} {
      dict set found ${side}_delay [dict get $worst path_delay]
    }
  }
  return $found
}

# Fold the capture clock's latency into a crossing's arc
# The view folds the capture register's clock latency into its check arcs, and the top's clock has no
# tree, so its arc is taken as it is. Flat, the latency is the capture clock's arrival at the register.
proc crossing_arc {path label arc tree} {
  if {!$tree} {
    return $arc
  }
  set latency [expr {[sta::time_sta_ui [$path target_clk_arrival]] - [sta::time_sta_ui [$path target_clk_time]]}]
  return [expr {$label eq "max_delay" ? $arc - $latency : $arc + $latency}]
}

# Find the latest or earliest arrival of one clock at a pin
# A view's clock to output arc holds the latest and earliest arrival over every launching register,
# while the worst path is chosen after its common-path credit and can start at another register.
proc clock_arrival {pin_name clock side} {
  set pin [get_ports -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins $pin_name]
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach {match early_rise late_rise early_fall late_fall} \
    [regexp -all -inline "\\($clock \[\\^v\]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text] {
    foreach value [expr {$side eq "max" ? [list $late_rise $late_fall] : [list $early_rise $early_fall]}] {
      if {[string is double -strict $value]} {
        lappend found $value
      }
    }
  }
  if {$found eq ""} {
    error "no arrival of $clock at $pin_name"
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

proc port_paths {record port direction paths boundary tree} {
  set pin_name [string map [list %s $port] $boundary]
  dict for {label path} $paths {
    if {$path eq ""} {
      puts $record "$port\t$label\t-\t-\t-"
      continue
    }
    set pin_arrival ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $pin_name} {
        set pin_arrival [get_property $point arrival]
      }
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$pin_arrival eq ""} {
      puts $record [format "%s\t%s\t%.2f\t-\t-" $port $label $slack]
      continue
    }
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set edge [sta::time_sta_ui [$path target_clk_time]]
    set required [expr {[sta::time_sta_ui [$path data_required_time]] - $edge}]
    set boundary_arrival [format %.2f $pin_arrival]
    if {$direction eq "output" && $label in {setup hold}} {
      set clock [get_name [get_property $path startpoint_clock]]
      set arc [clock_arrival $pin_name $clock [dict get {setup max hold min} $label]]
      set boundary_arrival -
    } elseif {$direction eq "output"} {
      set arc $pin_arrival
      set boundary_arrival -
    } elseif {$label in {setup max_delay}} {
      set arc [expr {($arrival - $pin_arrival) - $required}]
    } else {
      set arc [expr {$required - ($arrival - $pin_arrival)}]
    }
    if {$label in {max_delay min_delay}} {
      set arc [crossing_arc $path $label $arc $tree]
    }
    puts $record [format "%s\t%s\t%.2f\t%.2f\t%s" $port $label $slack $arc $boundary_arrival]
  }
}
