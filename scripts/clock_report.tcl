source $::env(SCRIPTS_DIR)/util.tcl

# Insertion delay and skew of every clock domain in every mode, against the
# targets in CLOCK_TARGETS (clock@root:insertion_ps:skew_ps ...). A domain is
# a clock together with the root that its registers hang from, a port or the
# output pin of a clock mux. Each mode is timed in a session of its own.
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "rate100 rate50 shift"}]
set stem [expr {[info exists ::env(CLOCK_STEM)] ? $::env(CLOCK_STEM) : "clock_[file rootname $::env(CLOCK_DB)]"}]
set table $::env(REPORTS_DIR)/$stem.txt

# ONE MODE
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB)
  set ::clock_tree_built 1
  set ::constraints_dir $::env(PROJECT_DIR)/constraints
  read_sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]

  # PARASITICS
  # A routed database is extracted and its SPEF read back (extraction alone
  # gives the timer no wires; up to run P11 the routed partition's figures
  # here were so taken without wire delay). A placed one is estimated with
  # clock wires on M5.
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/${stem}_$mode.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Root of a clock pin: walk up through buffers, inverters and clock gates.
  proc clock_root {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set master [[$driver getInst] getMaster]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          lappend inputs [$mterm getName]
        }
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $inputs] == 1} {
        set next [lindex $inputs 0]
      } elseif {[regexp {^ICG} [$master getName]]} {
        set next CLK
      } else {
        return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
      set iterm [[$driver getInst] findITerm $next]
    }
  }

  # Late arrival of the rising edge at a clock pin, for each clock and scene.
  proc pin_latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock $scene] || $time > [dict get $found $clock $scene]} {
        dict set found $clock $scene $time
      }
    }
    $paths finish
    return $found
  }

  sta::worst_slack_cmd max
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set root [clock_root $pin]
    dict for {clock scenes} [pin_latencies $pin] {
      dict for {scene time} $scenes {
        dict lappend rows [list $clock $root $scene] [sta::time_sta_ui $time]
      }
    }
  }
  set out [open $::env(OBJECTS_DIR)/${stem}_$mode.rows w]
  dict for {key times} $rows {
    lassign $key clock root scene
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [list $mode $clock $root $scene [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
  close $out
  exit 0
}

# ALL MODES
set targets {}
foreach target $::env(CLOCK_TARGETS) {
  if {![regexp {^([^@]+)@(.+):([0-9.]+):([0-9.]+)$} $target -> clock root insertion skew]} {
    utl::error FLW 911 "Clock target $target is not clock@root:insertion_ps:skew_ps."
  }
  dict set targets [list $clock $root] [list $insertion $skew]
}
set rows {}
foreach mode $modes {
  set ::env(CLOCK_MODE) $mode
  exec openroad -exit -no_init -no_splash -threads 1 [info script] >@ stdout 2>@ stderr
  set in [open $::env(OBJECTS_DIR)/${stem}_$mode.rows]
  lappend rows {*}[split [string trim [read $in]] "\n"]
  close $in
}
unset ::env(CLOCK_MODE)

# VERDICT
# Insertion is the latest arrival at the slow corner with the SDC's derates,
# skew the spread of those arrivals within the domain. Domains without a
# target (the registers of a MAC clock ahead of its mux) are listed only, and
# a target that finds no domain is a miss.
set out [open $table w]
set misses 0
set judged {}
puts $out [format "%-8s %-14s %-24s %-5s %6s %9s %9s %9s %7s %7s  %s" \
  mode clock root scene sinks min_ps max_ps skew_ps max_ins max_skw verdict]
foreach row [lsort -index 0 [lsort -index 1 [lsort -index 3 $rows]]] {
  lassign $row mode clock root scene sinks earliest latest mean
  set skew [expr {$latest - $earliest}]
  set limits {- -}
  set verdict ""
  if {[dict exists $targets [list $clock $root]] && $scene eq "slow"} {
    set limits [dict get $targets [list $clock $root]]
    lassign $limits insertion_limit skew_limit
    dict set judged [list $clock $root] 1
    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict MISS
      incr misses
    }
  }
  puts $out [format "%-8s %-14s %-24s %-5s %6d %9.1f %9.1f %9.1f %7s %7s  %s" \
    $mode $clock $root $scene $sinks $earliest $latest $skew {*}$limits $verdict]
}
foreach key [dict keys $targets] {
  if {![dict exists $judged $key]} {
    puts $out "[join $key @]: no such domain in modes $modes  MISS"
    incr misses
  }
}
close $out
puts [exec cat $table]
if {$misses} {
  utl::error FLW 910 "$misses clock domains miss their insertion or skew target, see $table."
}
