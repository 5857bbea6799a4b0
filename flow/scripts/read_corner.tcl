# LIBRARIES OF ONE CORNER OR OF ALL
# Sign-off times each corner in a session of its own. The port budgets take
# as reference the register nearest the mean clock arrival at every loaded
# corner, so a session with both corners can count from another register
# than sign-off does at either. With TIMING_CORNER set (slow or fast), only
# that corner is loaded; otherwise every corner of CORNERS.
if {[env_var_exists_and_non_empty TIMING_CORNER]} {
  set ::timing_corners {}
  foreach library $::env([string toupper $::env(TIMING_CORNER)]_LIB_FILES) {
    read_liberty $library
  }
} else {
  set ::timing_corners $::env(CORNERS)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

# Reads one SPEF file into every loaded corner.
proc read_spef_all {spef} {
  if {![llength $::timing_corners]} {
    read_spef $spef
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}
