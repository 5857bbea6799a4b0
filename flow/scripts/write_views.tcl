set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)

# LOAD ONE CORNER
# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each corner is written in a session of its own.
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typical {set libraries $::env(TYPICAL_LIB_FILES)}
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

# CONSTRAINTS WITHOUT DRIVERS AND DERATES
# write_timing_model counts an input's driving cell into every arc, and the
# top derates the block's arcs itself, so both are left out of the view.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc

# BOTH MAC CLOCKS
# The top is timed in every mode with one view a corner, so the MAC root mux
# is left free here, and the MAC-side arcs name both MAC clock pins.
unset_case_analysis [get_pins u_clkmux.u_mux.u_gate_a/B]
unset_case_analysis [get_pins u_clkmux.u_mux.u_gate_b/B]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
