set mode shift
if {[info exists ::constraints_dir]} {
  set constraints_dir $::constraints_dir
} else {
  set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir rsync.sdc]

# PARTITION MAC PINS
# In shift the partitions' MAC registers run on their scan_clk pin through
# the DFT mux, and the view's arcs from that pin time the MAC pins. The arcs
# of both MAC clock pins are disabled, as the functional modes disable those
# of the idle pin.
foreach n $ports {
  set_disable_timing -from clk_mac100 [get_cells u_port$n]
  set_disable_timing -from clk_mac50 [get_cells u_port$n]
}
