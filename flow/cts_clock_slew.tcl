# ==============================================================================
# cts_clock_slew.tcl
# Clock-tree drivers sized to the clock-path slew limit
# ==============================================================================
# The tree builder sizes its buffers for skew and leaves some nets, mostly
# long ones and those that took a macro's buffer or a moved port register,
# above the clock-path slew limit at the slow corner. Each driver of such a
# net steps up its buffer family until the net is within the aim, and one
# already at the largest size is split. The aim
# keeps slew_margin below the limit, for the change from placement estimates
# to routed parasitics. Delay buffers ahead of the macros keep their size.

set constraints [open $::env(PROJECT_DIR)/constraints/reasm_func.sdc]
if {![regexp -line {^set_max_transition\s+-clock_path\s+([0-9.]+)} [read $constraints] -> slew_limit]} {
  utl::error FLW 939 "The functional constraints set no clock-path slew limit."
}
close $constraints
set slew_margin 20.0
set ::slew_aim  [expr {$slew_limit - $slew_margin}]
set slew_aim    $::slew_aim
set block       [ord::get_db_block]

set buffer_steps {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
}
set inverter_steps {
  INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}

# Tree nets below the clock ports, through buffers, inverters and clock gates
proc clock_tree_nets {block} {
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
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict values $seen
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc next_master {master steps} {
  if {![regexp {^((?:BUF|INV)x\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    return ""
  }
  set at [lsearch -exact $steps $base]
  if {$at < 0 || $at == [llength $steps] - 1} {
    return ""
  }
  [ord::get_db] findMaster "[lindex $steps [expr {$at + 1}]]_$flavour"
}

# A driver already at the family's largest size hands the farther half of
# its sinks to a new buffer placed among them. Where the net above has 10 ps
# in hand, the new buffer is a twin of the driver on that net, so the sinks
# keep their arrival, and a net above takes one twin a round. Elsewhere it
# is a repeater on the net itself, which delays those sinks by one buffer.
proc split_net {block driver net} {
  if {[regexp {_(twin|repeater)\d+$} [$driver getName]]} {
    return ""
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set input [$driver findITerm A]
  if {$output eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }

  lassign [$driver getLocation] x y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend sinks [list $distance $iterm]
  }
  if {[llength $sinks] < 2} {
    return ""
  }
  set sinks [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $sinks {
    set box [[lindex $entry 1] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set parent [$input getNet]
  set twin [expr {[llength [$parent getBTerms]] == 0 && ![dict exists $::split_parents [$parent getName]]
                  && [worst_sink_slew $parent] <= $::slew_aim - 10.0}]
  if {$twin} {
    dict set ::split_parents [$parent getName] 1
    set name   "[$driver getName]_twin[incr ::clock_splits]"
    set master [$driver getMaster]
    set source $parent
  } else {
    regexp {_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> flavour
    set name   "[$driver getName]_repeater[incr ::clock_splits]"
    set master [[ord::get_db] findMaster BUFx12f_$flavour]
    set source $net
  }
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block "${name}_out"]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  foreach entry $sinks {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffer_net
  return $buffer_net
}

# ------------------------------------------------------------------------------
# Sizing rounds
# ------------------------------------------------------------------------------
set nets [clock_tree_nets $block]
set resized 0
set splits 0
set ::clock_splits 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set ::split_parents {}
  set changed 0
  set over 0
  foreach net $nets {
    if {[worst_sink_slew $net] <= $slew_aim} continue
    incr over
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *_delay_* [$driver getName]]} continue
    set steps [expr {[string match INV* [[$driver getMaster] getName]] ? $inverter_steps : $buffer_steps}]
    set bigger [next_master [$driver getMaster] $steps]
    if {$bigger ne "" && $bigger ne "NULL"} {
      $driver swapMaster $bigger
      incr changed
      continue
    }
    set split [split_net $block $driver $net]
    if {$split ne ""} {
      lappend nets $split
      incr splits
      incr changed
    }
  }
  incr resized $changed
  if {$changed == 0} break
}
detailed_placement
estimate_parasitics -placement

set left {}
foreach net $nets {
  set slew [worst_sink_slew $net]
  if {$slew > $slew_aim} {
    lappend left [format "%s %.1f ps" [$net getName] $slew]
  }
}
set report [open $::env(REPORTS_DIR)/clock_slew.txt w]
puts $report [format "clock-path slew limit %.1f ps, aim %.1f ps at the slow corner" $slew_limit $slew_aim]
puts $report "drivers resized or split $resized, of them split $splits, nets still over the aim [llength $left]"
foreach line $left {
  puts $report "over $line"
}
close $report
utl::info FLW 938 "Clock tree: $resized drivers resized or split for slew ($splits split), [llength $left] nets over [format %.1f $slew_aim] ps."
