read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)

# BLACK BOXES
# Macros and hardened partitions are written as empty modules with their
# outputs held low. Their own chains are flushed at their own level.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set masters [$master getName] $master
  }
}

set out [open $::env(SCAN_BOXES) w]
dict for {name master} $masters {
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $port -> port bit
    if {![dict exists $widths $port] || [dict get $widths $port] < $bit + 1} {
      dict set widths $port [expr {$bit + 1}]
    }
    dict set directions $port [string tolower [$mterm getIoType]]
  }
  puts $out "module $name ([join [dict keys $widths] {, }]);"
  dict for {port width} $widths {
    set direction [dict get $directions $port]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  $direction $range$port;"
    if {$direction eq "output"} {
      puts $out "  assign $port = 0;"
    }
  }
  puts $out "endmodule"
}
close $out
