# ============================================================================
# sre_grade.sdc: core clock period of the speed grade
# ============================================================================

# The grade comes from each sign-off mode's SRE_GRADE, as a Tcl or an
# environment variable. The flow builds at 1200. No default is taken, so a
# session that names no grade stops instead of timing the wrong period.
if {![info exists ::SRE_GRADE]} {
  if {![info exists ::env(SRE_GRADE)]} {
    error "SRE_GRADE is not set: 1062 (941 ps) or 1200 (833 ps)"
  }
  set ::SRE_GRADE $::env(SRE_GRADE)
}

switch -- $::SRE_GRADE {
  1062    { set ::core_period 941 }
  1200    { set ::core_period 833 }
  default { error "SRE_GRADE $::SRE_GRADE is not a speed grade: 1062 or 1200" }
}
