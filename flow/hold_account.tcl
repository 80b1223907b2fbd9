# Hold buffer account

set stage $::env(HOLD_ACCOUNT_STAGE)
set design_db $::env(LAYOUT)/$stage.odb
set output $::env(HOLD_ACCOUNT_OUTPUT)
set modes $::env(REPAIR_MODES)
set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_modes
set scenes [lmap scene [sta::scenes] {$scene name}]

# Take parasitics as the stage's own repair saw them
# The tree stage repairs on placement estimates with the clock priced on M5. Routed stages are extracted.
if {$stage in {cts stitch}} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set source "extracted wires"
}
puts "Hold account of $design_db on $source, scenes $scenes"

# Report each scene's worst slack
proc scene_worst {scene side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
foreach scene $scenes {
  puts [format "Scene %-13s setup %8.1f ps, hold %6.1f ps" $scene [scene_worst $scene max] [scene_worst $scene min]]
}

# Find the hold buffers
set pattern {^hold[0-9]+$}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
puts "Hold buffers: [dict size $buffers]"
if {![dict size $buffers]} {
  error "no instance matches $pattern, so the repair's naming has changed or $design_db is not repaired"
}

# Count the hold buffers ahead of one in its series
proc upstream_count {inst} {
  global buffers
  set count 0
  while {$count < 1000} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $buffers [$driver getName]]} {
      return $count
    }
    set inst $driver
    incr count
  }
  return $count
}

# Name the kind of a path's end or start pin
proc pin_kind {pin} {
  global block
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set terminal [string range $name [expr {$slash + 1}] end]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro:[regsub {\[.*} $terminal {}]
  }
  set master [$master getName]
  if {[string match DL* $master]} {
    return latch:$terminal
  }
  if {[regexp {^(S?DF|ICG)} $master]} {
    return flop:$terminal
  }
  return cell:$terminal
}

# Name a clock, or none for an unclocked start
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Trace each buffer to the end it protects
# Every scene's worst early path through the buffer is found, and the scene with the least slack is the
# one that the buffer serves. Its path goes to the detail file once for each end.
set table [open $output.tsv w]
set detail $output.json
file delete -force $detail
puts $table [join {buffer master area_um2 x_um y_um upstream scene slack_ps endpoint end_kind startpoint start_kind start_clock end_clock scene_slacks} \t]
set reported {}
set count 0
foreach name [lsort -dictionary [dict keys $buffers]] {
  set inst [dict get $buffers $name]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set through [get_pins $name/Y]
  set worst ""
  set slacks {}
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -through $through -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend slacks $scene=none
      continue
    }
    set slack [get_property $path slack]
    lappend slacks $scene=[format %.1f $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $scene $slack $path]
    }
  }
  if {$worst eq ""} {
    puts $table [join [list $name [$master getName] [format %.4f $area] [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] [upstream_count $inst] none {} {} unconstrained {} {} {} {} \
      [join $slacks ,]] \t]
    continue
  }
  lassign $worst scene slack path
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  set end_name [get_full_name $endpoint]
  puts $table [join [list $name [$master getName] [format %.4f $area] [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] [upstream_count $inst] $scene [format %.2f $slack] \
    $end_name [pin_kind $endpoint] [get_full_name $startpoint] [pin_kind $startpoint] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [join $slacks ,]] \t]
  if {![dict exists $reported $end_name]} {
    dict set reported $end_name 1
    report_checks -path_delay min -through $through -scenes $scene -format json -digits 3 >> $detail
  }
  if {[incr count] % 500 == 0} {
    puts "Traced $count buffers"
  }
}
close $table
puts "Traced $count buffers to [dict size $reported] ends, table in $output.tsv, paths in $detail"
exit
