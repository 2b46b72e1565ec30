# ==============================================================================
# clock_route.tcl
# Far clock buffers moved up their routed nets
# ==============================================================================
# A routed clock net whose worst sink slew is over the aim at the slow corner
# has each far sink buffer over the aim moved part of the way towards the
# net's driver and resized, so that the buffer drives the rest of the wire.
# Only the nets of the moved buffers lose their wires and are routed again.

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set out      $::env(OUT)
set macros   {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Corners, database and constraints
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $libs/$macro.lib
  }
}

read_db $::env(ODB)
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/clock_arrival.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The constraints come after the parasitics, as in the final report, because
# the port budgets count from the clock arrivals on these wires
proc extract_and_time {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
extract_and_time $out/before.spef

set constraints [open $::env(SDC)]
if {![regexp -line {^set_max_transition\s+-clock_path\s+([0-9.]+)} [read $constraints] -> slew_limit]} {
  utl::error FLW 970 "The constraints set no clock-path slew limit."
}
close $constraints
set slew_aim [expr {$slew_limit - $::env(SLEW_MARGIN)}]

# ------------------------------------------------------------------------------
# Tree walk, slews and arrivals
# ------------------------------------------------------------------------------
proc passes_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp {^(BUF|HB|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets below the clock ports
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_clock $iterm] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  dict values $seen
}

# Register and macro clock pins below a net
proc end_pins {net} {
  set ends {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[passes_clock $iterm]} {
        if {[output_net [$iterm getInst]] ne "NULL"} {
          lappend queue [output_net [$iterm getInst]]
        }
      } else {
        lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $ends
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    utl::error FLW 972 "No slew at [get_full_name $pin] at the $corner corner."
  }
  tcl::mathfunc::max {*}$values
}

proc worst_sink_slew {net corner} {
  set worst 0.0
  foreach pin [sink_pins $net] {
    set worst [expr {max($worst, [pin_slew $pin $corner])}]
  }
  return $worst
}

proc rise_arrival {name corner} {
  set pin [get_pins $name]
  set arrival [pin_arrival $pin clk $corner]
  if {$arrival eq ""} {
    set arrival [pin_arrival $pin reg_clk $corner]
  }
  return $arrival
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Nets over the aim
# ------------------------------------------------------------------------------
set report [open $out/clock_route.txt w]
puts $report [format "clock-path slew limit %.1f ps, aim %.1f ps at the slow corner" $slew_limit $slew_aim]
puts $report [format "worst setup slack, slow, before  %7.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst hold slack, fast, before   %7.1f ps" [worst_slack -min -corner fast]]

set over {}
foreach net [clock_tree_nets] {
  set slew [worst_sink_slew $net slow]
  if {$slew > $slew_aim} {
    lappend over $net
    utl::info FLW 971 [format "Clock net %s: worst sink slew %.1f ps at the slow corner, over the aim of %.1f ps." \
      [$net getName] $slew $slew_aim]
  }
}

# Arrivals below every branch of the driver's own input net, by branch
set before   {}
set arrival  {}
set branch_of {}
foreach net $over {
  foreach pin [sink_pins $net] {
    dict set before [get_full_name $pin] [pin_slew $pin slow]
  }
  set driver_input [[[driver_of $net] findITerm A] getNet]
  foreach iterm [$driver_input getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [output_net [$iterm getInst]]
    if {$below eq "NULL"} continue
    if {$below ne $net} {
      foreach name [end_pins $below] {
        dict set arrival $name [list [rise_arrival $name slow] [rise_arrival $name fast]]
        dict set branch_of $name "[[$iterm getInst] getName] (sibling)"
      }
      continue
    }
    foreach branch [$net getITerms] {
      if {![$branch isInputSignal]} continue
      set label [[$branch getInst] getName]
      set branch_net [output_net [$branch getInst]]
      set names [expr {$branch_net eq "NULL" ? [list "$label/[[$branch getMTerm] getName]"] : [end_pins $branch_net]}]
      foreach name $names {
        dict set arrival $name [list [rise_arrival $name slow] [rise_arrival $name fast]]
        dict set branch_of $name $label
      }
    }
  }
}
write_clock_report $out/clock_arrivals_before.txt clk {slow fast}

# ------------------------------------------------------------------------------
# Far buffers moved towards their drivers
# ------------------------------------------------------------------------------
# Delay buffers ahead of the macros stay where they are, since their place
# sets the macros' clock.
set fraction $::env(MOVE_FRACTION)
set routed {}
set moved  {}
global_route -start_incremental
foreach net $over {
  lassign [center [driver_of $net]] driver_x driver_y
  foreach pin [sink_pins $net] {
    if {[pin_slew $pin slow] <= $slew_aim} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![regexp {^BUFx\w+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour] || [string match *_delay_* [$inst getName]]} continue
    lassign [center $inst] x y
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster "$::env(MOVE_SIZE)_$flavour"]
    $inst setLocation [expr {round($x + $fraction * ($driver_x - $x))}] [expr {round($y + $fraction * ($driver_y - $y))}]
    lappend moved $inst
    lappend routed [output_net $inst]
    utl::info FLW 973 [format "Clock net %s: %s moved from (%.1f, %.1f) towards its driver, now %s." [$net getName] \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$inst getMaster] getName]]
  }
  lappend routed $net
}

# Fill within 5 um of a moved buffer gives way, and every other cell keeps
# its place
set clearance [expr {5 * $dbu}]
foreach inst $moved {
  lassign [center $inst] x y
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    lassign [center $other] other_x other_y
    if {abs($other_x - $x) < $clearance && abs($other_y - $y) < $clearance} {
      odb::dbInst_destroy $other
    }
  }
}
# The moved buffers are legalized with every other cell locked, the fillers
# laid again, and the touched nets routed again
proc legalize_and_route {movable routed drc_report} {
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] < 0 && [$inst isPlaced]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  set violations 0
  set drc [open $drc_report]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
  return $violations
}

# ------------------------------------------------------------------------------
# Incremental route of the touched nets
# ------------------------------------------------------------------------------
set violations [legalize_and_route $moved $routed $out/clock_route_drc.rpt]
extract_and_time $out/after.spef

# ------------------------------------------------------------------------------
# Timing repair after the moves
# ------------------------------------------------------------------------------
# A moved buffer shifts the clock at the ends below it by several ps, which
# took fast-corner hold at shift hops across its branch from +7.0 to +4.3 ps
# (run hold-2). Where the moves leave setup or the flow's hold margin missed,
# the router's repair on the routed wires runs again, with the flow's
# constraints and margins, and the fillers are laid again after it.
set repair_added 0
if {[worst_slack -min -corner fast] < $::env(HOLD_MARGIN) || [worst_slack -max -corner slow] < 0} {
  remove_fillers
  read_sdc $::env(REPAIR_SDC)
  set count [llength [$block getInsts]]
  source $::env(ROUTE_REPAIR_TCL)
  set repair_added [expr {[llength [$block getInsts]] - $count}]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_and_time $out/after.spef
}

# ------------------------------------------------------------------------------
# Router violations after the last route
# ------------------------------------------------------------------------------
# The repair routes the nets that it changes again, after the count on the
# touched nets above, so the whole layout is checked once more
drt::check_drc -output_file $out/check_drc.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
foreach net $routed {
  puts $report [format "net %s, wire %.1f um" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
  foreach pin [sink_pins $net] {
    set name [get_full_name $pin]
    set old [expr {[dict exists $before $name] ? [format %5.1f [dict get $before $name]] : "    -"}]
    puts $report [format "  %-64s slow %s -> %5.1f ps, fast %5.1f ps" $name $old [pin_slew $pin slow] [pin_slew $pin fast]]
  }
}
foreach inst $moved {
  lassign [center $inst] x y
  puts $report [format "moved %s, %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set by_branch {}
dict for {name times} $arrival {
  lassign $times slow fast
  dict lappend by_branch [dict get $branch_of $name] \
    [list [expr {[rise_arrival $name slow] - $slow}] [expr {[rise_arrival $name fast] - $fast}]]
}
puts $report "clock arrival shift of the ends below each branch (ps)"
dict for {label shifts} $by_branch {
  set slow_shifts [lmap shift $shifts {lindex $shift 0}]
  set fast_shifts [lmap shift $shifts {lindex $shift 1}]
  puts $report [format "  %-56s %5d ends  slow %+5.1f to %+5.1f  fast %+5.1f to %+5.1f" $label [llength $shifts] \
    [tcl::mathfunc::min {*}$slow_shifts] [tcl::mathfunc::max {*}$slow_shifts] \
    [tcl::mathfunc::min {*}$fast_shifts] [tcl::mathfunc::max {*}$fast_shifts]]
}
puts $report [format "worst setup slack, slow, after   %7.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst hold slack, fast, after    %7.1f ps" [worst_slack -min -corner fast]]
puts $report "router violations on the touched nets: $violations"
puts $report "cells added by the repair after the moves: $repair_added"
close $report
write_clock_report $out/clock_arrivals_after.txt clk {slow fast}

if {$violations > 0} {
  utl::error FLW 974 "The clock nets routed again left $violations violations."
}
# A moved buffer drives a longer wire than before, so its own net is checked
# against the limit too (in run hold-4, a move at 71.3 ps took two sinks of
# the moved buffer's net to 92 and 113 ps)
foreach net $routed {
  set worst [worst_sink_slew $net slow]
  if {$worst > $slew_limit} {
    utl::error FLW 976 [format "Clock net %s: worst sink slew %.1f ps after the moves, over the limit of %.1f ps." \
      [$net getName] $worst $slew_limit]
  }
}
write_db $out/reasm.odb
