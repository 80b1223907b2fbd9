# Power grid

set core [$block getCoreArea]

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps to M7
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0

# Lay the M8 mesh
# M8 carries each bump's current sideways to the cells between its rail's columns, so its straps take
# the layer's widest width and the spacing that width needs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

# Lay M9 straps under the bumps
# The bumps stand 50 um apart in x and y on an array centred on the core, with every 16 um landing
# inside it. Columns of VDD and VSS bumps alternate, so a rail's columns are two pitches apart, and
# three straps of that rail run under each of its columns.
set bump_pitch 50.0
set landing 16.0
set columns [expr {int(floor(([$core dx] / double($dbu) - $landing) / $bump_pitch)) + 1}]
set first_column [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $bump_pitch * ($columns - 1) / 2}]
foreach {net centre} [list VDD $first_column VSS [expr {$first_column + $bump_pitch}]] {
  foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch [expr {2 * $bump_pitch}] -nets $net \
      -offset [expr {$centre + $shift - [$core xMin] / double($dbu)}]
  }
}

# Join the layers
# Cuts from M6 up keep the pitches that the design rules need, which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros
# M5 straps cross the macros' M4 supply pins at a tighter pitch, for the reference row's heat. The grid
# stops short of the rows' halo, so that the core straps still reach the rails beside each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [expr {$halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that each supply is whole
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
