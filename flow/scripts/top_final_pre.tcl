# RESISTANCE OF THE TOP STRAPS
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021) at the top, whose grid reaches M9. The values are
# those of the kit's extraction rules; the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01

# NETS NAMED LIKE AN INSTANCE
# The trunk's buffers and the nets they drive share their names, which a
# Verilog netlist cannot hold, so such a net takes a suffix before the final
# database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 913 "Net $name shares its name with an instance, and ${name}_net is taken."
  }
  $net rename ${name}_net
  incr renamed
}
utl::info FLW 912 "$renamed nets renamed apart from the instance of the same name"
