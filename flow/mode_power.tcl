# Power of one mode at TT

set mode $::env(MODE)
set design_db $::env(LAYOUT)/final.odb
set modes [list $mode]
set corners {typical}
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set scene ${mode}_typical

# Take parasitics from the routes
read_spef $layout/final.spef
set_propagated_clock [all_clocks]

# Set the stated activity
# Inputs and register outputs toggle at the given rate per period of the fastest clock. Resets, test
# controls and scan enable are steady in every mode.
set input_activity $::env(INPUT_ACTIVITY)
set register_activity $::env(REGISTER_ACTIVITY)
set_power_activity -input -activity $input_activity
set steady [get_ports {rst_n presetn trst_n test_mode scan_en}]
set_power_activity -input_ports $steady -activity 0 -duty 1
set register_pins [all_registers -output_pins]
set_power_activity -pins $register_pins -activity $register_activity
puts "Mode $mode: inputs $input_activity, [llength $register_pins] register outputs $register_activity"

# Raise the memory test's own registers
if {[info exists ::env(BIST_ACTIVITY)]} {
  set bist_pins {}
  foreach pin $register_pins {
    if {[regexp {^(u_memory_bist\.|u_reference_store\.u_bank_|u_accumulator\.u_bank|u_template_match\.u_template_ram\.|u_obmc_blender\.u_boundary_ram\.)} [get_full_name $pin]]} {
      lappend bist_pins $pin
    }
  }
  set_power_activity -pins $bist_pins -activity $::env(BIST_ACTIVITY)
  puts "Mode $mode: [llength $bist_pins] BIST and macro input register outputs $::env(BIST_ACTIVITY)"
}

# Give each clock gate's output its access rate
# Left alone, a gated clock takes its activity from the gate's enable, whose duty the stated register
# activity holds near one half, so every macro would be charged for about half its edges whatever its
# accesses. A gate open in a fraction r of the cycles gives its clock 2r transitions a period and
# holds it high for r/2 of the time.
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gate_rates [dict create]
if {[info exists ::env(GATE_RATE)]} {
  foreach cell $gate_cells {
    dict set gate_rates [get_full_name $cell] $::env(GATE_RATE)
  }
  puts "Mode $mode: every one of [llength $gate_cells] clock gates open in $::env(GATE_RATE) of the cycles"
} else {
  set column $::env(GATE_RATE_COLUMN)
  set stream [open $::env(GATE_RATES)]
  set listed [dict create]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    } elseif {[lindex $fields 0] eq "gate"} {
      set index [lsearch -exact $fields $column]
      if {$index < 1} {
        error "no column $column in $::env(GATE_RATES)"
      }
    } elseif {[lindex $fields 0] eq "cycles"} {
      set cycles [lindex $fields $index]
    } else {
      dict set listed [lindex $fields 0] [expr {double([lindex $fields $index]) / $cycles}]
    }
  }
  close $stream

  # Take the listed gates that the layout has
  # A layout without them clocks its macros at every edge. A layout with only some of them does not
  # match the table, and its figures would mix gated and ungated macros.
  set missing {}
  dict for {gate rate} $listed {
    if {[llength [get_cells -quiet $gate.u_icg]] == 1} {
      dict set gate_rates $gate.u_icg $rate
    } else {
      lappend missing $gate
    }
  }
  if {[dict size $gate_rates] == 0} {
    puts "Mode $mode: none of the [dict size $listed] gates in $::env(GATE_RATES) is in this layout, so its macros and\
      request registers are clocked at every edge (ungated)"
  } elseif {[llength $missing] > 0} {
    error "[llength $missing] of the gates in $::env(GATE_RATES) are not in this layout: [join $missing]"
  } else {
    puts "Mode $mode: [dict size $gate_rates] clock gates at their $column rates from $::env(GATE_RATES),\
      [expr {[llength $gate_cells] - [dict size $gate_rates]}] others from their enables"
  }
}
dict for {gate rate} $gate_rates {
  set_power_activity -pins [get_pins $gate/GCLK] -activity [expr {2.0 * $rate}] -duty [expr {$rate / 2.0}]
}

# Show the transitions that reach each macro's clock pin
# The core clock's port carries two transitions a period.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set clock_density [lindex [get_property [get_ports clk] activity] 0]
foreach macro $macros {
  set activity [get_property [get_pins [get_full_name $macro]/clk] activity]
  puts [format "Macro clock %-45s %.3f transitions a period (%s)" [get_full_name $macro] \
    [expr {2.0 * [lindex $activity 0] / $clock_density}] [lindex $activity 2]]
}

# Report the power
report_power -scene $scene -digits 4
report_power -scene $scene -instances $macros -digits 4
puts "Macro figures rest on the kit's typical-only SRAM view and are estimates. A compiled SRAM that draws\
  less at a deselected edge would save less behind its gate."
