# ==============================================================================
# cts_macro_clocks.tcl
# Macro clock pins hung on the register tree
# ==============================================================================
# Each macro gets a clock buffer of its own beside its clock pins, so that
# its pin load stays off the register tree. The buffer's input joins a tree
# net within reach whose arrival at the slow corner, with the buffer and the
# wire to it, comes at or before the aim of 25 ps ahead of the registers'
# mean, and no tree net feeds more than two macro buffers. Wire to the
# buffer is priced at 0.5 ps per um. Two more passes correct each macro by
# the delay that it shows. The tree's levels leave steps of 40 to 80 ps, so
# a macro that is still early then gets delay buffers ahead of its own.

set lead         25.0
set buffer_delay 35.0
set ::reach      60.0
set ::per_net    2
set ::tolerance  8.0
set block        [ord::get_db_block]
set ::dbu        [$block getDefUnits]
set register_mean [mean_clock_arrival clk slow]
set target       [expr {$register_mean - $lead}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree nets below a net, through buffers and an even number of inverters
proc tree_nets {net parity} {
  set found {}
  if {$parity == 0} {
    lappend found $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet] $next]
      }
    }
  }
  return $found
}

# Place and arrival of each tree net's driver
set ::candidates {}
# The tree builder may make the clock nets anew, so they are found by name
foreach root [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]] {
  foreach net [tree_nets [$block findNet $root] 0] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst    [$iterm getInst]
      set arrival [pin_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clk slow]
      if {$arrival eq ""} continue
      dict set ::candidates $net [concat [box_center [$inst getBBox]] $arrival]
    }
  }
}
utl::info FLW 931 "Clock tree: [dict size $::candidates] tree nets, registers' mean [format %.1f $register_mean] ps at the slow corner."

# Tree net near a place whose arrival, with its wire, is at or before an aim
# and closest to it, among those with room. The reach widens only where no
# such net is near: a long wire onto a net high in the tree would make every
# register below it late.
proc best_net {x y aim} {
  set best ""
  for {set limit $::reach} {$limit <= 8 * $::reach} {set limit [expr {2 * $limit}]} {
    set best ""
    set best_time 0
    dict for {net place} $::candidates {
      if {[dict exists $::used $net] && [dict get $::used $net] >= $::per_net} continue
      lassign $place net_x net_y arrival
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
      if {$distance > $limit} continue
      set time [expr {$arrival + 0.5 * $distance}]
      if {$time > $aim} continue
      if {$best eq "" || $time > $best_time} {
        set best $net
        set best_time $time
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 933 "No clock tree net within [expr {8 * $::reach}] um of a macro's clock pins."
  }
  dict incr ::used $best
  return $best
}

# One buffer for each macro, beside its clock pins
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  dict lappend macro_buffers [$iterm getInst] $iterm
}
set ::used {}
set hung {}
dict for {macro iterms} $macro_buffers {
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  lassign [box_center [[lindex $iterms 0] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$buffer findITerm A] connect [best_net $x $y [expr {$target - $buffer_delay}]]
  lappend hung [list $macro $buffer $x $y]
}
detailed_placement
estimate_parasitics -placement

# Later passes by the arrival that each macro shows
proc macro_arrival {macro} {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      return [pin_arrival [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] clk slow]
    }
  }
}
set moves 0
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  foreach entry $hung {
    lassign $entry macro buffer x y
    set error [expr {[macro_arrival $macro] - $target}]
    if {abs($error) <= $::tolerance} continue
    set input [$buffer findITerm A]
    set stage [expr {$error + $target - [pin_arrival [get_pins "[$buffer getName]/A"] clk slow]}]
    set old [$input getNet]
    dict incr ::used $old -1
    $input disconnect
    set new [best_net $x $y [expr {$target - $stage}]]
    $input connect $new
    if {$new ne $old} {
      incr changed
    }
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  incr moves $changed
}

# Delay buffers, one a round ahead of each macro that is still early
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pads 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  foreach entry $hung {
    lassign $entry macro buffer x y
    if {[macro_arrival $macro] - $target >= -$::tolerance} continue
    set input [$buffer findITerm A]
    set source [$input getNet]
    set name "[$buffer getName]_delay_$round"
    set pad [odb::dbInst_create $block $pad_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm Y] connect $net
    $input connect $net
    incr added
  }
  if {$added == 0} break
  incr pads $added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 932 "Clock tree: [dict size $macro_buffers] macros on buffers of their own, $moves moved in later passes, $pads delay buffers."
