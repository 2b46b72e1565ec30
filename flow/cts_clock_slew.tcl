# ==============================================================================
# cts_clock_slew.tcl
# Clock-tree drivers sized to the clock-path slew limit
# ==============================================================================
# The tree builder sizes its buffers for skew and leaves some nets, mostly
# long ones and those that took a macro's buffer or a moved port register,
# above the clock-path slew limit at the slow corner. Each driver of such a
# net steps up its buffer family until the net is within the aim. The aim
# keeps slew_margin below the limit, for the change from placement estimates
# to routed parasitics. Delay buffers ahead of the macros keep their size.

set constraints [open $::env(PROJECT_DIR)/constraints/reasm_func.sdc]
if {![regexp -line {^set_max_transition\s+-clock_path\s+([0-9.]+)} [read $constraints] -> slew_limit]} {
  utl::error FLW 939 "The functional constraints set no clock-path slew limit."
}
close $constraints
set slew_margin 20.0
set slew_aim    [expr {$slew_limit - $slew_margin}]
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

# ------------------------------------------------------------------------------
# Sizing rounds
# ------------------------------------------------------------------------------
set nets [clock_tree_nets $block]
set resized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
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
    if {$bigger eq "" || $bigger eq "NULL"} continue
    $driver swapMaster $bigger
    incr changed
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
puts $report "drivers resized $resized, nets still over the aim [llength $left]"
foreach line $left {
  puts $report "over $line"
}
close $report
utl::info FLW 938 "Clock tree: $resized drivers resized for slew, [llength $left] nets over [format %.1f $slew_aim] ps."
