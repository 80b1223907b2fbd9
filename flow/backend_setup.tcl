# Back-end session

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set_thread_count $::env(BACKEND_THREADS)

# List each corner's Liberty
# The macros have a typical view alone, which serves every corner under the constraints' derate.
set corner_suffix {slow SS typical TT fast FF}
set corner_files {}
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      dict lappend corner_files $corner \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_suffix $corner]_nldm_$date
    }
  }
  foreach master $macro_masters {
    dict lappend corner_files $corner $platform/lib/NLDM/$master.lib
  }
}

# Read the libraries
# The cells come before the macros, because the first library read sets the units.
set read_files {}
dict for {corner files} $corner_files {
  foreach file $files {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}

# Read the design
read_db $design_db

# Read each mode's constraints
proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::env(CONSTRAINTS)/$mode.sdc
  }
}
read_modes

# Time every mode at every corner
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Free the delay cells for hold repair
# The platform's bar on *xp* cells also takes the HB delay cells, and a BUFx2 adds only about 15 ps at
# FF, so most hold ends took two to four buffers. With the delay cells the hold cells' count and area
# fell by 13% and 33%.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
