# Speed grade
# One layout is closed at the faster grade and signed off at both. GRADE names the grade in MHz, and
# that grade's file sets the core clock's period for the func, capture and bist modes.
if {![info exists ::env(GRADE)]} {
  error "GRADE is not set: give 1100 or 1200"
}
set grade_file [file join [file dirname [info script]] grade_$::env(GRADE).sdc]
if {![file exists $grade_file]} {
  error "no speed grade $::env(GRADE): $grade_file is missing"
}
source $grade_file
