source $::env(SCRIPTS_DIR)/util.tcl

# ONE SESSION OF THE TOP'S ROUTED ECO
# Each session loads one mode, and one corner (TIMING_CORNER) or both,
# extracts the top's wires and reads the constraints after them, as
# sign-off times it. Each session reads ECO_IN and writes ECO_OUT. What a
# session does is set by ECO_STEPS:
#   ports    a buffer between each clock port and its logic (first session)
#   measure  the clock lines' per-cell delays and targets at this corner,
#            written to ECO_LINES_DIR/lines_CORNER.txt
#   lines    the clock lines' delay cells chosen from every corner's
#            measurement and put in
#   leaves   clock leaf nets whose sinks' slew is over ECO_CLOCK_SLEW split
#   design   repair_design (slew, capacitance, long wires)
#   hold     repair_timing -hold
#   route    every signal wire taken up and the top routed again, then fill
# Cells that the sessions add stay unrouted until the routing session, so a
# later session's extraction gives their nets no wire: hold is then judged
# on less delay than the routed wire gives.

# LOAD
source $::env(FLOW_SCRIPTS)/read_corner.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set mode $::env(ECO_MODE)
set corner [expr {[env_var_exists_and_non_empty TIMING_CORNER] ? $::env(TIMING_CORNER) : "all"}]
set steps $::env(ECO_STEPS)
set block [ord::get_db_block]
set db [ord::get_db]
utl::info FLW 960 "ECO session: mode $mode, corner $corner, steps $steps"
# Fill goes back in the routing session.
remove_fillers

proc um {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# CLOCK PORT BUFFERS
# Sign-off wants a buffer between each clock port and the logic it meets.
# hclk met the fabric clock mux with none; a buffer at the pin now drives
# every load of the port's net.
if {"ports" in $steps} {
  foreach port {hclk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::info FLW 961 "$port already drives one buffer"
      continue
    }
    set raw [odb::dbNet_create $block ${port}_raw]
    $raw setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $raw
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_BUFFER)] ${port}_port]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $raw
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$block micronsToDbu 1.0])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 962 [format "%s: port buffer %s at (%.1f, %.1f) um for %d loads" $port [$buffer getName] [um $x] [um $y] [llength $loads]]
  }
  global_connect
}

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# the registers' mean clock arrival at that moment. The clock trunks' and
# lines' nets were named after their buffers, and in a SPEF file a net's
# node "name:3" then reads as pin 3 of the instance: on run T10 the reader
# dropped those nodes (STA-1652), and the source phase register's arrival
# read 275 ps at SS where sign-off's parasitics give 417. Such nets take
# the suffix _net first.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 974 "$renamed nets renamed apart from their instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_${mode}_${corner}.spef
write_spef $spef
read_spef_all $spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::constraints_dir $::env(PROJECT_DIR)/constraints
set sdc $::constraints_dir/$::env(DESIGN_NAME)_$mode.sdc
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set sdc $::constraints_dir/$::env(ECO_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A clock pin's arrival as the mean of its early and late rising arrivals
# (with the 5% derates): the measure whose mean over the clock generator's
# registers gives sign-off's port skew figures on the routed top of run T10.
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || [string match -nocase *inf* "$early $late"]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc rise_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 963 "Pin $name not found"
  }
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 964 "Pin $name has no clock arrival"
  }
  return $arrival
}

# CLOCK LINES
# The clock generator's late registers, the source phase register and the
# partitions' scan_clk pins hang on lines of delay cells (top_clock_lines.tcl),
# which the tree stage set on estimated wires at the slow corner alone. On
# the routed top of run T10 the source phase register came out 40 ps early
# against the mean clk_core arrival at SS, 60 ps at TT and 76 ps at FF:
# from SS to FF an RVT delay cell keeps half its delay, an SLVT one 60%,
# and the tree with its wires 70%. Each line is therefore rebuilt from
# RVT, LVT and SLVT delay cells of one footprint, in the counts whose
# predicted arrival keeps nearest its target at all three corners. The
# measure step records, at its corner, each line's arrival, its cells' mean
# delay in each flavor, and the targets; the lines step reads every
# corner's record and chooses.
#
# Targets: the source phase line and the late line ECO_LINE_LEAD ps ahead
# of the mean clk_core arrival, since the fit spreads its error on both
# sides of the target; the scan line at the partitions' clk_core pins or
# CLOCK_SCAN_LEAD ahead of the mean, whichever is earlier.
#
# In rate50 and shift the clk_core registers are the clock generator's
# alone, and their mean includes the root mux's and divider's five
# registers, which stay at the port since the tree follows them: on run T10
# it lay 82 ps below the source phase register at SS. Raising it to within
# 41.7 ps takes the late line about 240 ps later, and the late registers
# have only 187 ps of setup to seed_load and 164 ps to u_port0/rst_core_n at
# SS, so the late line stays with the tree.
set flavors {R L SL}
set line_names {late phase scan}

proc line_cells {name} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_core_${name}_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The net that a clock line's buffer drives (nets keep no fixed name).
proc driven_net {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Clock buffer $buffer not found"
  }
  return [[$inst findITerm Y] getNet]
}

proc line_sink {name} {
  switch $name {
    late {set net [driven_net clk_core_late]}
    phase {set net [driven_net clk_core_phase_drop]}
    scan {return ""}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  utl::error FLW 965 "Clock line $name has no sink"
}

if {"measure" in $steps || "lines" in $steps} {
  # The mean over every register clocked by clk_core, to which the port
  # budgets and sign-off's port skew refer (457.1 ps at SS on the routed top
  # of run T10, as sign-off read it).
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 966 "No clocked clk_core register found"
  }
  set port_mean [expr {$total / $count}]
  utl::info FLW 973 [format "Mean clk_core arrival %.1f ps over %d clock pins" $port_mean $count]

  # The clock generator's clk_core registers: those on the port buffer's
  # own net (root mux, divider) and those on the lines.
  set early {}
  foreach iterm [[driven_net clk_core_port] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend early [rise_arrival [[$iterm getInst] getName]/CLK]
    }
  }
  set late_count 0
  foreach iterm [[driven_net clk_core_late] getITerms] {
    if {[$iterm isInputSignal]} {
      incr late_count
    }
  }

  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lappend partition_pins [rise_arrival [$inst getName]/clk_core]
    }
  }
  set partition_mean [expr {[tcl::mathop::+ {*}$partition_pins] / [llength $partition_pins]}]
}

if {"measure" in $steps} {
  set record [dict create port_mean $port_mean partition_mean $partition_mean \
    early_sum [tcl::mathop::+ 0.0 {*}$early] early_count [llength $early] late_count $late_count]
  # The scan line is timed with scan_clk as a clock of its own, which the
  # functional constraints hold low.
  foreach name $line_names {
    set cells [line_cells $name]
    if {$name eq "scan"} {
      unset_case_analysis [get_ports scan_clk]
      create_clock -name scan_line -period 10000 [get_ports scan_clk]
      set_propagated_clock [get_clocks scan_line]
      set arrivals {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
          lappend arrivals [rise_arrival [$inst getName]/scan_clk]
        }
      }
      set arrival [tcl::mathfunc::max {*}$arrivals]
    } else {
      set arrival [rise_arrival [line_sink $name]]
    }
    set counts [dict create R 0 L 0 SL 0]
    foreach inst $cells {
      set flavor [lindex [split [[$inst getMaster] getName] _] end]
      dict incr counts $flavor
    }
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    set delays {}
    foreach flavor $::flavors {
      set master [$db findMaster BUFx2_ASAP7_75t_$flavor]
      foreach inst $cells {
        $inst swapMaster $master
      }
      set total 0.0
      foreach inst $cells {
        set total [expr {$total + [rise_arrival [$inst getName]/Y] - [rise_arrival [$inst getName]/A]}]
      }
      dict set delays $flavor [expr {[llength $cells] ? $total / [llength $cells] : 0.0}]
    }
    foreach inst $cells master $masters {
      $inst swapMaster [$db findMaster $master]
    }
    dict set record $name [dict create arrival $arrival counts $counts delays $delays]
    if {$name eq "scan"} {
      delete_clock [get_clocks scan_line]
      set_case_analysis 0 [get_ports scan_clk]
    }
    utl::info FLW 967 [format "Line %s at %s: %.1f ps with %s; cell delays %s" $name $corner $arrival $counts $delays]
  }
  utl::info FLW 968 [format "At %s: source port registers' mean %.1f ps, partitions' clk_core mean %.1f ps, %d early and %d late clock generator registers" \
    $corner $port_mean $partition_mean [llength $early] $late_count]
  file mkdir $::env(ECO_LINES_DIR)
  set file [open $::env(ECO_LINES_DIR)/lines_$corner.txt w]
  puts $file $record
  close $file
}

if {"lines" in $steps} {
  set records {}
  foreach each {slow typical fast} {
    set file [open $::env(ECO_LINES_DIR)/lines_$each.txt]
    dict set records $each [read $file]
    close $file
  }
  set lead $::env(ECO_LINE_LEAD)
  set scan_lead $::env(CLOCK_SCAN_LEAD)
  set limit $::env(ECO_LINE_CELLS)
  foreach name {phase scan late} {
    # Arrival without any delay cell, and the target, at each corner
    set bases {}
    set targets {}
    foreach each {slow typical fast} {
      set record [dict get $records $each]
      set line [dict get $record $name]
      set base [dict get $line arrival]
      foreach flavor $flavors {
        set base [expr {$base - [dict get $line counts $flavor] * [dict get $line delays $flavor]}]
      }
      set port_mean [dict get $record port_mean]
      switch $name {
        phase {set target [expr {$port_mean - $lead}]}
        scan {set target [expr {min([dict get $record partition_mean], $port_mean - $scan_lead)}]}
        late {set target [expr {$port_mean - $lead}]}
      }
      dict set bases $each $base
      dict set targets $each $target
    }
    # Counts of each flavor that keep the worst corner's error least
    set best ""
    set best_error 1e30
    for {set r 0} {$r <= $limit} {incr r} {
      for {set l 0} {$l <= $limit - $r} {incr l} {
        for {set s 0} {$s <= $limit - $r - $l} {incr s} {
          set error 0.0
          foreach each {slow typical fast} {
            set delays [dict get $records $each $name delays]
            set arrival [expr {[dict get $bases $each] + $r * [dict get $delays R] + $l * [dict get $delays L] + $s * [dict get $delays SL]}]
            set error [expr {max($error, abs($arrival - [dict get $targets $each]))}]
          }
          if {$error < $best_error - 1e-9} {
            set best [list $r $l $s]
            set best_error $error
          }
        }
      }
    }
    lassign $best r l s
    set predicted {}
    foreach each {slow typical fast} {
      set delays [dict get $records $each $name delays]
      dict set predicted $each [expr {[dict get $bases $each] + $r * [dict get $delays R] + $l * [dict get $delays L] + $s * [dict get $delays SL]}]
    }
    # The line's cells are taken to the chosen flavors, in order from the
    # head; missing cells are added at the head, surplus ones removed there.
    set cells [lsort -dictionary -decreasing [lmap inst [line_cells $name] {$inst getName}]]
    set wanted [concat [lrepeat $r R] [lrepeat $l L] [lrepeat $s SL]]
    while {[llength $cells] > [llength $wanted]} {
      set inst [$block findInst [lindex $cells 0]]
      set cells [lrange $cells 1 end]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set head_name [lindex $cells 0]
    set count [llength $cells]
    while {$count < [llength $wanted]} {
      incr count
      set head [$block findInst $head_name]
      set input [$head findITerm A]
      set source [$input getNet]
      set new_name clk_core_${name}_delay_$count
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $new_name]
      set net [odb::dbNet_create $block ${new_name}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $source
      lassign [$head getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$name eq "late"} {
        [$block findGroup clkgen] addInst $buffer
      }
      set head_name $new_name
    }
    set cells [lsort -dictionary -decreasing [lmap inst [line_cells $name] {$inst getName}]]
    foreach cell $cells flavor $wanted {
      [$block findInst $cell] swapMaster [$db findMaster BUFx2_ASAP7_75t_$flavor]
    }
    utl::info FLW 969 [format "Line %s: %d RVT, %d LVT, %d SLVT delay cells; predicted %s ps against targets %s ps (worst error %.1f ps)" \
      $name $r $l $s [join [lmap each {slow typical fast} {format %.1f [dict get $predicted $each]}] /] \
      [join [lmap each {slow typical fast} {format %.1f [dict get $targets $each]}] /] $best_error]
  }
  global_connect
}

# CLOCK LEAF SLEW
# Sign-off limits the slew at clock pins. A leaf net whose sinks go over
# ECO_CLOCK_SLEW ps at this corner gets a second driver of the same master
# beside the first, fed from the same net, which takes the sinks on the
# far side of the net's longer extent.
if {"leaves" in $steps} {
  set limit $::env(ECO_CLOCK_SLEW)
  set drivers {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          dict set drivers [[$driver getInst] getName] 1
        }
      }
    }
  }
  set split 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm Y]]
    if {[llength $sinks] < 4} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set by_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach sink $sinks x $xs y $ys {
      lappend keyed [list [expr {$by_x ? $x : $y}] $x $y $sink]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    lassign [$inst getLocation] own_x own_y
    set near [lrange $keyed 0 [expr {$half - 1}]]
    set far [lrange $keyed $half end]
    set near_distance [tcl::mathop::+ 0 {*}[lmap item $near {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    set far_distance [tcl::mathop::+ 0 {*}[lmap item $far {expr {abs([lindex $item 1] - $own_x) + abs([lindex $item 2] - $own_y)}}]]
    if {$near_distance > $far_distance} {
      lassign [list $far $near] near far
    }
    set new_net [odb::dbNet_create $block ${name}_split_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item key x y sink
      $sink disconnect
      $sink connect $new_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  utl::info FLW 970 "Clock leaves over $limit ps at $corner: $split leaf nets split"
  global_connect
}

# REPAIR
# repair_design warns (EST-0027) that the routed nets' parasitics came from
# extraction; it repairs on them all the same.
if {"design" in $steps} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTE
# Every signal wire is taken up and the top is routed again from a fresh
# global route, as the partition's ECO does (eco_repair.tcl).
if {"route" in $steps} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 971 "ECO: the top has unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $::env(ECO_OUT)
