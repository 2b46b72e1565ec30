# ==============================================================================
# eco_reset_bypass.tcl
# Reset bypass without its consensus term, on the routed layout
# ==============================================================================
# Synthesis builds the scan-mode bypass of a reset synchronizer as
# (!scan_mode | pin) & (scan_mode | synced) & (pin | synced). The last term
# is redundant, but case analysis on scan_mode does not cut it, so the raw
# pin reaches the logic in functional mode. The gate is replaced by the same
# function without that term, and only its nets are routed again.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Gates to replace
# ------------------------------------------------------------------------------
set gates {}
foreach net [$block getNets] {
  if {![string match {u_resets.*.rst_out_n} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^OA222x2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      lappend gates $inst $vt
    }
  }
}
utl::info FLW 970 "Reset bypass gates with a consensus term: [expr {[llength $gates] / 2}]"

# ------------------------------------------------------------------------------
# Replacement and routing
# ------------------------------------------------------------------------------
if {[llength $gates] > 0} {
  global_route -start_incremental
  set touched {}
  foreach {inst vt} $gates {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    # The consensus term pairs the pin's net with the synchronizer's output
    if {[[dict get $pins C2] getName] ne [[dict get $pins B2] getName]} {
      utl::error FLW 971 "[$inst getName]: C2 is not the synchronizer output, so the gate is no bypass."
    }

    # Synthesis kept the gate and its nets from changes; the new gate keeps
    # that mark.
    set kept {}
    dict for {pin net} $pins {
      if {[$net isDoNotTouch]} { lappend kept $net }
      $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set master [$db findMaster OA22x2_ASAP7_75t_$vt]
    $inst rename ${name}_replaced
    set new [odb::dbInst_create $block $master $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach pin {A1 A2 B1 B2 Y} {
      [$new findITerm $pin] connect [dict get $pins $pin]
    }
    dict for {pin net} $pins {
      if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
    odb::dbInst_destroy $inst
    $new setDoNotTouch 1
    foreach net $kept { $net setDoNotTouch 1 }
    utl::info FLW 972 "$name: [$master getName] in place of OA222x2_ASAP7_75t_$vt"
  }
  # The new gate is narrower than the old one and keeps its origin, so the
  # placement stays legal without moving any cell.
  global_connect
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64

  # The routes of the gate's inputs are new, and the select net's slew came
  # out 6 ps over the limit on its weak driver (final-2). Each input's driver
  # takes its SLVT twin, which has the same layout, so no wire changes.
  foreach net $touched {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          set kept [$driver isDoNotTouch]
          $driver setDoNotTouch 0
          $driver swapMaster $twin
          $driver setDoNotTouch $kept
          utl::info FLW 973 "[$driver getName]: [$twin getName]"
        }
      }
    }
  }
}
