# ==============================================================================
# cts_port_registers.tcl
# Port registers moved onto leaves near the mean arrival
# ==============================================================================
# Port budgets count from the registers' mean clock arrival, so a register on
# a port path must be clocked near that mean. The tree builder balances the
# registers as a whole and leaves some port registers, mostly the ends of the
# scan chains, on leaves far from it. Each port register more than
# port_tolerance from the mean at the slow corner moves to the nearby leaf net
# whose registers arrive closest to the mean. A leaf qualifies only behind the
# same clock gate and with the same polarity as the register's own leaf, and
# takes at most two moved registers.

set port_tolerance 12.0
set port_reach     40.0
set port_per_leaf  2
set block          [ord::get_db_block]
set dbu            [$block getDefUnits]

# Nearest clock gate above a net, and the polarity of the path up to it
proc leaf_source {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list root $parity]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [$inst getName] $parity]
    }
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [$inst getName] $parity]
    }
    set net [$input getNet]
  }
  return [list deep $parity]
}

proc iterm_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  $inst findITerm [get_property $pin lib_pin_name]
}

# ------------------------------------------------------------------------------
# Leaf nets and their arrivals
# ------------------------------------------------------------------------------
set register_pins [register_clock_pins clk]
set arrivals {}
set leaves {}
foreach pin $register_pins {
  set arrival [pin_arrival $pin clk slow]
  if {$arrival eq ""} continue
  set iterm [iterm_of $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set arrivals [get_full_name $pin] $arrival
  dict lappend leaves $net $arrival
}
lassign [statistics [dict values $arrivals]] count register_mean
set aim_low  [expr {$register_mean - $port_tolerance}]
set aim_high [expr {$register_mean + $port_tolerance}]

set leaf_info {}
dict for {net times} $leaves {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [statistics $times] sinks mean
  set box [[$driver getInst] getBBox]
  dict set leaf_info $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $mean [leaf_source $net]]
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
set moved {}
set taken {}
set before {}
set stranded {}
foreach pin [port_register_pins clk] {
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} continue
  set arrival [dict get $arrivals $name]
  lappend before $arrival
  if {$arrival >= $aim_low && $arrival <= $aim_high} continue

  set iterm  [iterm_of $pin]
  set own    [$iterm getNet]
  if {![dict exists $leaf_info $own]} continue
  set source [lindex [dict get $leaf_info $own] 3]
  set box    [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_gap [expr {abs($arrival - $register_mean)}]
  dict for {net info} $leaf_info {
    lassign $info net_x net_y mean net_source
    if {$net eq $own || $net_source ne $source} continue
    if {[dict exists $taken $net] && [dict get $taken $net] >= $port_per_leaf} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > $port_reach} continue
    set gap [expr {abs($mean + 0.05 * $distance - $register_mean)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    lappend stranded [list [expr {$arrival - $register_mean}] $name]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken $best
  lappend moved [list $name $arrival [$best getName]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/port_registers.txt w]
puts $report [format "registers' mean at the slow corner %.1f ps, aim within %.1f ps" $register_mean $port_tolerance]
foreach entry $moved {
  lassign $entry name arrival net
  set now [pin_arrival [get_pins $name] clk slow]
  puts $report [format "moved %-60s %7.1f -> %7.1f ps onto %s" $name $arrival $now $net]
}
foreach entry [lsort -real -index 0 $stranded] {
  lassign $entry offset name
  puts $report [format "kept  %-60s %+7.1f ps, no nearer leaf within %.0f um" $name $offset $port_reach]
}
close $report
if {[llength $stranded] > 0} {
  utl::warn FLW 936 "Clock tree: [llength $stranded] port registers have no nearer leaf within $port_reach um (port_registers.txt)."
}
utl::info FLW 937 "Clock tree: [llength $moved] port registers moved nearer the registers' mean of [format %.1f $register_mean] ps."
