# ==============================================================================
# scan_order.tcl
# Scan chains stitched again in clock order, once the clock tree stands
# ==============================================================================
# The chains that placement stitched follow location alone, so neighbours a
# few microns apart often hang on leaves whose clock arrives tens of ps apart,
# and hold repair then delays those shift hops with buffers. This step keeps
# each chain's flip-flops (so the chains keep their lengths, their pins and
# their stripes) and orders them again from the built tree:
#
# - the flip-flops of one leaf net stay together, in nearest-neighbour order;
# - the leaves go latest first, at the fast corner, in tiers of at most
#   SCAN_ORDER_TIER ps of arrival: within a tier they go nearest-neighbour,
#   and each tier ends where the next, earlier one starts, so that a hop's
#   capture clock is never more than a tier's width later than its launch;
# - chain 0 keeps its register-port head and its lockup latch, which ends
#   that head;
# - the flip-flops at the scan_in and scan_out ends are port registers, so
#   each is one whose clock arrives near the registers' mean (end_flop).
#
# Settings: SCAN_ORDER_TIER and SCAN_END_TOLERANCE (ps). Writes $REPORTS_DIR/scan_order.txt and the
# chain report again.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tier_width $::env(SCAN_ORDER_TIER)

if {![info exists ::scan_order_loaded]} {
  source $::env(PROJECT_DIR)/flow/scan_trace.tcl
  set ::scan_order_loaded 1
}

# ------------------------------------------------------------------------------
# Chains as the netlist holds them
# ------------------------------------------------------------------------------
# For each chain: the net that feeds its first core-clock flip-flop (the
# scan_in buffer's output, or the lockup latch's output on chain 0), its
# core-clock flip-flops, and the scan_out buffer's input pin.
proc element_output {kind element} {
  [$element findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet
}

proc read_chain {in_port} {
  set net   [$in_port getNet]
  set head  ""
  set flops {}
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      utl::error FLW 914 "Chain [$in_port getName] reaches [llength $loads] scan elements after [llength $flops] flip-flops."
    }
    lassign [lindex $loads 0] kind element
    switch $kind {
      flop {
        set clock [clock_port [[$element findITerm CLK] getNet]]
        if {$clock eq $::core_clock} {
          if {$head eq ""} {
            set head $net
          }
          lappend flops $element
        } elseif {[llength $flops] > 0} {
          utl::error FLW 915 "Chain [$in_port getName] returns to $clock after its core-clock flip-flops."
        }
        set net [element_output flop $element]
      }
      latch {
        if {[llength $flops] > 0} {
          utl::error FLW 916 "Chain [$in_port getName] holds a latch among its core-clock flip-flops."
        }
        set net [element_output latch $element]
      }
      out {
        break
      }
    }
  }
  # The scan_out port's driver: the buffer that placement put at the pin
  set out_net [$element getNet]
  set out_pin ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_pin [[$iterm getInst] findITerm A]
    }
  }
  if {$out_pin eq "" || $head eq ""} {
    utl::error FLW 917 "Chain [$in_port getName] has no scan_out buffer or no core-clock flip-flop."
  }
  list $head $flops $out_pin
}

set ::core_clock clk
set chains {}
set index 0
while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  lappend chains [read_chain $in_port]
  incr index
}

# ------------------------------------------------------------------------------
# Leaves and arrivals
# ------------------------------------------------------------------------------
proc flop_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_arrival {inst} {
  set arrival [pin_arrival [get_pins "[$inst getName]/CLK"] $::core_clock fast]
  if {$arrival eq ""} {
    utl::error FLW 918 "No clock arrival at [$inst getName]/CLK."
  }
  return $arrival
}

# ------------------------------------------------------------------------------
# Order of one chain
# ------------------------------------------------------------------------------
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour order of items {key x y} from a point; returns the keys
# and the point where the order ends
proc nearest_walk {items point} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set d [distance [lrange $item 1 2] $point]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set point [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  list $order $point
}

# Leaves of a chain, each {leaf mean_arrival {flop x y} ...}, latest first
proc chain_leaves {flops} {
  set members [dict create]
  set arrivals [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [flop_place $inst] x y
    dict lappend members $leaf [list $inst $x $y]
    dict lappend arrivals $leaf [dict get $::arrival $inst]
  }
  set leaves {}
  dict for {leaf items} $members {
    set values [dict get $arrivals $leaf]
    lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $items]
  }
  lsort -real -decreasing -index 1 $leaves
}

# Tiers of leaves whose arrivals lie within the tier width of the tier's first
proc tiers {leaves width} {
  set tiers {}
  set tier {}
  set top ""
  foreach leaf $leaves {
    set arrival [lindex $leaf 1]
    if {$top ne "" && $top - $arrival > $width} {
      lappend tiers $tier
      set tier {}
      set top ""
    }
    if {$top eq ""} {
      set top $arrival
    }
    lappend tier $leaf
  }
  if {[llength $tier] > 0} {
    lappend tiers $tier
  }
  return $tiers
}

# Port registers at a chain's ends: the scan_in port feeds the first
# flip-flop and the last drives scan_out, and port budgets count from the
# registers' mean clock arrival, so each end takes a flip-flop whose clock
# arrives within SCAN_END_TOLERANCE of that mean at both corners, the one
# nearest to its pin. The hop to or from it steps across the tiers, and hold
# repair pads it. With the latest leaf first, a chain's first flip-flop sat
# 37.5 ps after the mean at the slow corner, over the 37.0 ps port skew
# limit (run signoff-6).
proc end_flop {flops point} {
  set best ""
  set best_distance 0
  set nearest ""
  set nearest_gap 0
  foreach inst $flops {
    set fast_gap [expr {abs([dict get $::arrival $inst] - $::mean_fast)}]
    if {$fast_gap > 3 * $::end_tolerance && $nearest ne ""} continue
    set slow [pin_arrival [get_pins "[$inst getName]/CLK"] $::core_clock slow]
    set gap [expr {max($fast_gap, abs($slow - $::mean_slow))}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
    if {$gap > $::end_tolerance} continue
    set d [distance [flop_place $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::warn FLW 924 [format "Scan chain end: no flip-flop within %.1f ps of the mean; %s is %.1f ps off." \
      $::end_tolerance [$nearest getName] $nearest_gap]
    return $nearest
  }
  return $best
}

proc order_chain {flops start width {head ""} {tail ""}} {
  set point $start
  set order {}
  if {$head ne ""} {
    lappend order $head
    set point [flop_place $head]
  }
  set rest {}
  foreach inst $flops {
    if {$inst ne $head && $inst ne $tail} {
      lappend rest $inst
    }
  }
  foreach tier [tiers [chain_leaves $rest] $width] {
    # Leaves of the tier nearest first, each entered at its flip-flop
    # nearest to where the chain stands
    set left $tier
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach leaf $left {
        foreach item [lindex $leaf 2] {
          set d [distance [lrange $item 1 2] $point]
          if {$best_distance < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
          }
        }
        incr index
      }
      lassign [nearest_walk [lindex $left $best 2] $point] walk point
      lappend order {*}$walk
      set left [lreplace $left $best $best]
    }
  }
  if {$tail ne ""} {
    lappend order $tail
  }
  return $order
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
# Buffers and inverters left without a load go, back to the flip-flop
proc sweep_unloaded {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] == 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr ::swept
    if {$input ne "NULL"} {
      sweep_unloaded [$input getName]
    }
  }
}

proc connect_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    lappend ::old_nets [$old getName]
  }
}

# ------------------------------------------------------------------------------
# Hold at the shift hops, by the arrivals
# ------------------------------------------------------------------------------
# A hop's step is its capture clock's arrival less its launch clock's
proc hop_steps {order} {
  set steps {}
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      lappend steps [expr {[dict get $::arrival $inst] - [dict get $::arrival $previous]}]
    }
    set previous $inst
  }
  return $steps
}

proc chain_wire {order} {
  set length 0
  set previous ""
  foreach inst $order {
    set point [flop_place $inst]
    if {$previous ne ""} {
      incr length [distance $point $previous]
    }
    set previous $point
  }
  return $length
}

proc step_counts {steps} {
  set counts [dict create up0-5 0 up5-10 0 up10-20 0 up20+ 0]
  foreach step $steps {
    if {$step > 20.0} {
      dict incr counts up20+
    } elseif {$step > 10.0} {
      dict incr counts up10-20
    } elseif {$step > 5.0} {
      dict incr counts up5-10
    } elseif {$step > 0.0} {
      dict incr counts up0-5
    }
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set ::arrival [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    dict set ::arrival $inst [flop_arrival $inst]
  }
}

set ::end_tolerance $::env(SCAN_END_TOLERANCE)
set ::mean_slow [mean_clock_arrival $::core_clock slow]
set ::mean_fast [mean_clock_arrival $::core_clock fast]

set ::swept 0
set ::old_nets {}
set traced_before [write_chain_report $::env(REPORTS_DIR)/scan_chains_placed.txt]
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $report "Scan chains in clock order, tiers of $tier_width ps of fast-corner arrival"
puts $report [format "%-6s %6s %6s %6s %9s %9s  %s" chain flops leaves tiers "wire um" "was um" "steps up (before -> after): 0-5 5-10 10-20 20+ ps"]
set index 0
foreach chain $chains {
  lassign $chain head flops out_pin
  # The chain starts where its head net's driver stands
  set start ""
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [flop_place [$iterm getInst]]
    }
  }
  foreach bterm [$head getBTerms] {
    set start [flop_place $bterm]
  }
  if {$start eq ""} {
    utl::error FLW 923 "Chain $index: the net [$head getName] ahead of its first flip-flop has no driver."
  }
  # The first flip-flop is a port register where the scan_in port feeds it,
  # not behind chain 0's lockup latch
  set port_head 1
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      set port_head 0
    }
  }
  set tail [end_flop $flops [flop_place [$out_pin getInst]]]
  set first ""
  if {$port_head} {
    set others {}
    foreach inst $flops {
      if {$inst ne $tail} {
        lappend others $inst
      }
    }
    set first [end_flop $others $start]
  }
  set order [order_chain $flops $start $tier_width $first $tail]
  if {[lsort $order] ne [lsort $flops]} {
    utl::error FLW 919 "Chain $index: the new order does not hold the chain's flip-flops."
  }
  set before [step_counts [hop_steps $flops]]
  set after  [step_counts [hop_steps $order]]
  set leaves [llength [chain_leaves $flops]]
  set tier_count [llength [tiers [chain_leaves $flops] $tier_width]]
  puts $report [format "%-6d %6d %6d %6d %9.0f %9.0f  %s -> %s" $index [llength $order] $leaves $tier_count \
    [expr {[chain_wire $order] / double($dbu)}] [expr {[chain_wire $flops] / double($dbu)}] \
    [join [dict values $before] " "] [join [dict values $after] " "]]

  set net $head
  foreach inst $order {
    connect_input [$inst findITerm SI] $net
    set net [element_output flop $inst]
  }
  connect_input $out_pin $net
  incr index
}
foreach net [lsort -unique $::old_nets] {
  sweep_unloaded $net
}
puts $report "Buffers and inverters left without a load and removed: $::swept"
close $report
utl::info FLW 921 "Scan chains in clock order: $index chains, $::swept unloaded buffers removed."

# The chains read back from the netlist keep their lengths
set traced [write_chain_report $::env(REPORTS_DIR)/scan_chains.txt]
if {$traced ne $traced_before} {
  utl::error FLW 922 "Chains traced as $traced flip-flops after the new order, $traced_before before it."
}
