# Scan chain procedures

# Find a net's driver
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# Trace a clock pin to its port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind eq "port"} {
      return [$term getName]
    }
    if {$kind eq "none"} {
      break
    }
    set cell [$term getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes through $master [$cell getName]"
    }
  }
  error "the clock of [$inst getName] reaches no port"
}

# Name a first stage's partner
# A sync_cell's first stage is its flop meta and the second its flop q.
proc second_stage {name} {
  if {[regexp {^(.*[./])meta(\$.*)?$} $name -> path suffix]} {
    return ${path}q$suffix
  }
  return ""
}

# Size the serpentine's strips
# In a strip of height h, flops at density d stand about 1 / (d h) apart along it and h / 3 across
# it, so the mean link is shortest at h = sqrt(3 / d), taken in whole rows.
proc strip_height {block flop_count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free_area [expr {$free_area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set density [expr {$flop_count / $free_area}]
  set strip_rows [expr {max(1, round(sqrt(3.0 / $density) / $row_height))}]
  set height [expr {$strip_rows * $row_height}]
  puts [format "Serpentine strips of %d rows (%.2f um) at %.2f flops per um2" $strip_rows $height $density]
  return $height
}

# Order each domain along the serpentine
# Strips run west to east and east to west in turn, from the south edge up. Each member is its name,
# strip, place along the strip and centre.
proc serpentine {flops core_y height} {
  set order {}
  foreach flop $flops {
    lassign $flop name domain x y
    set strip [expr {int(floor(($y - $core_y) / $height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    dict lappend order $domain [list $name $strip $along $x $y]
  }
  dict for {domain members} $order {
    dict set order $domain [lsort -integer -index 1 [lsort -real -index 2 $members]]
  }
  return $order
}

# Put the smaller domains first and the scan ports' domain last
# Each domain then fills one run of the chains, so the chains change domain only at the runs' ends.
# The scan ports are timed against one clock, and a chain that ended in another domain would make
# its scan_out a crossing.
proc domain_order {order scan_clock} {
  if {![dict exists $order $scan_clock]} {
    error "no scan flop is clocked by $scan_clock"
  }
  set sizes [lmap domain [dict keys $order] {list $domain [llength [dict get $order $domain]]}]
  set domains [lmap size [lsort -integer -index 1 $sizes] {lindex $size 0}]
  return [concat [lsearch -all -inline -not -exact $domains $scan_clock] $scan_clock]
}

# Follow each first stage with its second
# Both stages go into the dictionary named by stages_name.
proc follow_first_stages {members domain stages_name} {
  upvar 1 $stages_name stages
  set names [lmap member $members {lindex $member 0}]
  foreach name $names {
    set partner [second_stage $name]
    if {$partner eq ""} {
      continue
    }
    set from [lsearch -exact $names $partner]
    if {$from < 0} {
      error "synchronizer stage $name has no second stage $partner in domain $domain"
    }
    set moved [lindex $members $from]
    set members [lreplace $members $from $from]
    set names [lreplace $names $from $from]
    set to [expr {[lsearch -exact $names $name] + 1}]
    set members [linsert $members $to $moved]
    set names [linsert $names $to $partner]
    dict set stages $name 1
    dict set stages $partner 1
  }
  return $members
}

# Count the chains from the scan ports
proc chain_count {block} {
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$count\]"] eq "NULL"} {
      error "scan_in\[$count\] has no scan_out"
    }
    incr count
  }
  if {$count == 0} {
    error "the design has no scan_in ports"
  }
  return $count
}

# Cut the sequence into equal runs
# Returns the index of each run's last element.
proc run_ends {flop_count chain_count} {
  set base [expr {$flop_count / $chain_count}]
  set longer [expr {$flop_count % $chain_count}]
  set ends {}
  set end -1
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr end [expr {$base + ($chain < $longer)}]
    lappend ends $end
  }
  return $ends
}

# Keep chains off a first stage
# A chain that ends on a synchronizer's first stage gives that stage a second load, which the
# crossing check refuses. The nearest other flop of the domain ahead of the pair moves behind it.
# Each element of the sequence is its name followed by its domain.
proc keep_off_first_stages {sequence ends stages} {
  foreach end [lrange $ends 0 end-1] {
    lassign [lindex $sequence $end] name domain
    if {[second_stage $name] eq ""} {
      continue
    }
    set ahead [expr {$end - 1}]
    while {$ahead >= 0 && ([dict exists $stages [lindex $sequence $ahead 0]] ||
                           [lindex $sequence $ahead 1] ne $domain)} {
      incr ahead -1
    }
    if {$ahead < 0} {
      error "no flop can take the place of synchronizer stage $name at the end of a chain"
    }
    set moved [lindex $sequence $ahead]
    set sequence [linsert [lreplace $sequence $ahead $ahead] [expr {$end + 1}] $moved]
  }
  if {[second_stage [lindex $sequence end 0]] ne ""} {
    error "the last chain ends on synchronizer stage [lindex $sequence end 0]"
  }
  return $sequence
}

# Count the cells that a flop's output drives
# Scan inputs are not counted, since they share the nets of the data inputs before stitching and
# carry the chain after it.
proc functional_loads {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm QN]
  set net [$net getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      dict set loads [[$iterm getInst] getName] 1
    }
  }
  return [dict size $loads]
}

# Keep the chain off a loaded flop
# The last flop drives scan_out within half a core clock period beside its own loads, and a flop
# with a wide fanout cannot do that from far off. The nearest lightly loaded flop of the scan ports'
# domain ahead of it, outside any synchronizer, moves to the end.
proc end_on_light_flop {run chain stages scan_clock} {
  set index [expr {[llength $run] - 1}]
  while {$index >= 0 && ([functional_loads [lindex $run $index 0]] > $::env(SCAN_END_LOADS) ||
                         [lindex $run $index 1] ne $scan_clock ||
                         [second_stage [lindex $run $index 0]] ne "" ||
                         [dict exists $stages [lindex $run $index 0]])} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain has no lightly loaded flop to end on"
  }
  if {$index != [llength $run] - 1} {
    set moved [lindex $run $index]
    set run [concat [lreplace $run $index $index] [list $moved]]
    puts "Chain $chain ends on [lindex $moved 0], moved from position [expr {$index + 1}]"
  }
  return $run
}

# Give an output pin a net
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# Write a flop's row of the chain record
proc record_flop {record chain position inst domain x y} {
  puts $record [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $chain $position [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] $domain $x $y]
}

# Walk a domain's leaf clusters
# Each cluster holds its clock arrival and its members in serpentine order. A cluster may be taken in
# either direction, since a link under one leaf needs no hold cell. From the end of the walk so far, the
# next cluster is the one whose nearer end costs least, counting the link's length in um and the weight
# for each ps by which its clock arrives later than the current cluster's, beyond the allowance.
proc cluster_walk {clusters start_x start_y allowance weight} {
  set open [dict keys $clusters]
  set walk {}
  set x $start_x
  set y $start_y
  set time ""
  while {[llength $open]} {
    set best ""
    set best_cost 1e30
    foreach leaf $open {
      lassign [dict get $clusters $leaf] arrival members
      set rise [expr {$time eq "" ? 0.0 : max(0.0, $arrival - $time - $allowance)}]
      foreach side {0 end} {
        lassign [lrange [lindex $members $side] 3 4] entry_x entry_y
        set cost [expr {abs($entry_x - $x) + abs($entry_y - $y) + $weight * $rise}]
        if {$cost < $best_cost} {
          set best [list $leaf $side]
          set best_cost $cost
        }
      }
    }
    lassign $best leaf side
    lassign [dict get $clusters $leaf] time members
    if {$side eq "end"} {
      set members [lreverse $members]
    }
    lappend walk {*}$members
    lassign [lrange [lindex $members end] 3 4] x y
    set open [lsearch -all -inline -not -exact $open $leaf]
  }
  return $walk
}
