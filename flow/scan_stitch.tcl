# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ==============================================================================
# Sixteen chains of equal length, one for each scan_in and scan_out pair. The
# core-clock flip-flops are cut into sixteen upright stripes of equal count,
# west to east. Each chain climbs the west half of its stripe and comes down
# the east half, so that both of its ends lie near the south edge, where its
# pins are. The register-port flip-flops lead chain 0 behind a lockup latch
# on reg_clk, and the constraints time scan_in[0] on reg_clk. The
# synchronizers' plain flip-flops stay out of every chain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set chain_count 16
set core_clock  clk
set port_clock  reg_clk
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_trace.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  if {$clock eq $core_clock} {
    lappend core_flops [list $inst $x $y]
  } elseif {$clock eq $port_clock} {
    lappend port_flops [list $inst $x $y]
  } else {
    utl::error FLW 910 "Scan flip-flop [$inst getName] has no clock from $core_clock or $port_clock."
  }
}

set total [expr {[llength $core_flops] + [llength $port_flops]}]
if {[llength $port_flops] == 0 || $total < 2 * $chain_count} {
  utl::error FLW 911 "Too few scan flip-flops: [llength $core_flops] on $core_clock, [llength $port_flops] on $port_clock."
}

# ------------------------------------------------------------------------------
# Stripes
# ------------------------------------------------------------------------------
set core_flops [lsort -integer -index 1 $core_flops]

set port_chain 0

# Chain lengths differ by one flip-flop at most
set start 0
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == $port_chain} {
    set length [expr {$length - [llength $port_flops]}]
  }
  lappend stripes [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Bands of about eight flip-flops, taken in alternate directions
proc serpentine {flops upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set low  [lindex $ys 0]
  set span [expr {max(1, [lindex $ys end] - $low)}]
  set band [expr {max(540, $span * 8 / [llength $flops])}]
  set keyed {}
  foreach flop $flops {
    set row [expr {([lindex $flop 2] - $low) / $band}]
    set x   [lindex $flop 1]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Nearest neighbour from a start point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    lassign [lrange $flop 1 2] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each element's SI or D moves from its own loop to the net before it
proc join_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $iterm connect $net
}

# Ties and buffers left without a load go, back to the tie
proc sweep_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      sweep_constant $input
    }
  }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_center "scan_in\[$chain\]"]  in_port in_x in_y
  lassign [port_center "scan_out\[$chain\]"] out_port out_x out_y

  # Input buffer at the pin
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_near $buffer $in_x $in_y
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $net

  # Register-port flip-flops and the lockup latch
  set stripe [lindex $stripes $chain]
  set order {}
  if {$chain == $port_chain} {
    foreach inst [nearest_order $port_flops $in_x $in_y] {
      join_input [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      set last $inst
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    lassign [center $last] x y
    place_near $latch $x $y
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    set order [llength $port_flops]
  } else {
    set order 0
  }

  # Core-clock flip-flops, up the west half and down the east half
  set half [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  foreach inst [concat [serpentine $west 1] [serpentine $east 0]] {
    join_input [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    incr order
  }

  # Output buffer at the pin, in place of the constant that the netlist drives
  set old_net [$out_port getNet]
  $out_port disconnect
  sweep_constant $old_net
  set out_name [$out_port getName]
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name "scan_chain_${chain}_out"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_near $buffer $out_x $out_y
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lappend lengths $order
}

utl::info FLW 912 "Scan chains: $chain_count stitched, [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flip-flops, [llength $port_flops] on $port_clock leading chain $port_chain."

# ------------------------------------------------------------------------------
# Chain report, read back from the netlist
# ------------------------------------------------------------------------------
set traced [write_chain_report $::env(REPORTS_DIR)/scan_chains.txt]
if {$traced ne $lengths} {
  utl::error FLW 913 "Chains traced as $traced flip-flops, stitched as $lengths."
}
