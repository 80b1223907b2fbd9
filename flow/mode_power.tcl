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

# Report the power
report_power -scene $scene -digits 4
report_power -scene $scene -instances [get_cells -filter "ref_name =~ fakeram*" *] -digits 4
