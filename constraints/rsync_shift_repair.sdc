# Flow only: the shift constraints for hold repair at the top, which leaves
# the source inputs to sign-off
if {![info exists ::constraints_dir]} {
  set ::constraints_dir [file dirname [info script]]
}
source [file join $::constraints_dir rsync_shift.sdc]

# Hold cells on the source inputs cost their rate100 setup up to 137 ps, and
# their shift hold passed sign-off without any
set_false_path -hold -from [get_ports src_* -filter "direction == input"]
