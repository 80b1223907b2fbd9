# Registers on port paths

# Name every register
set named_registers {}
foreach inst [all_registers -cells] {
  if {![string match fakeram* [get_property $inst ref_name]]} {
    dict set named_registers [string map {\\ {}} [get_full_name $inst]] 1
  }
}

# Name the registers behind a port's logic
# The search follows the netlist through gates from each port, forward from an input and backward from
# an output, and stops at registers, clock gates and macros. Ports that the mode holds constant are left
# out, and so are rst_n and presetn, which reach every reset gate through the test-mode bypass that the
# mode holds off, while their timed paths end at their synchronizers. The macros
# are clocked ahead of the registers on purpose, so they are judged by their lead instead.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name in {clk pclk tck scan_en test_mode rst_n presetn} || [$term getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$term getIoType] eq "INPUT"}]
    set pending [list [$term getNet]]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal] || [$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::named_registers $inst_name]} {
          dict set found $inst_name 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $forward == [$other isOutputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
