# ==============================================================================
# eco_apply.tcl
# Functional ECO on the frozen routed database
# ==============================================================================

set block_db  $::env(FROZEN_ODB)
set edits     $::env(EDITS)
set out       $::env(OUT)
set platform  $::env(PLATFORM_DIR)
set fill_cells $::env(FILL_CELLS)

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
# The router needs the timing views and constraints that the frozen route step
# had. Without them the incremental route left 8,195 violations in the gather,
# and a route of every net had not ended its first pass after 27 minutes.
set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty -corner $corner $libs/$macro.lib
  }
}

read_db $block_db
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The port budgets count from a register at the mean clock arrival, which the
# SDC picks when it is read, here before any parasitics and with both corners
# loaded. Sign-off reads it on extracted wires, one corner at a time. On the
# frozen final layout the egress ready input reads 23 ps late in such a
# session (-23.1 ps, against +2.8 ps with the slow corner alone), and the
# repair would buffer those frozen paths. No edit reaches a port, so this
# session leaves port paths out of setup; the final report and sign-off time
# them as ever.
set_false_path -setup -from [all_inputs -no_clocks]
set_false_path -setup -to [all_outputs]
set report [open $out/eco_apply.txt w]
file delete -force $out/eco_paths.txt

proc note {text} {
  global report
  puts $report $text
  puts $text
}

# ------------------------------------------------------------------------------
# Start of the incremental session
# ------------------------------------------------------------------------------
# Layers and capacities of the frozen global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10

remove_fillers
global_route -start_incremental

set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

# Pins of every signal net, to find the nets whose pins the edits change
proc pin_sets {} {
  set sets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}
set frozen_pins [pin_sets]

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
set touched  {}
set lost     {}
set new      {}
set flops    {}

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    utl::error FLW 960 "ECO: $what not found."
  }
  return $object
}

# Net of a source: inst:NAME/PIN, port:NAME or new:NET
proc source_net {source} {
  set block [ord::get_db_block]
  if {[regexp {^inst:(.*)/(\w+)$} $source -> name pin]} {
    set iterm [must [[must [$block findInst $name] "instance $name"] findITerm $pin] "pin $name/$pin"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
      $iterm connect $net
    }
    return $net
  }
  if {[regexp {^port:(.*)$} $source -> name]} {
    return [must [[must [$block findBTerm $name] "port $name"] getNet] "net of port $name"]
  }
  if {[regexp {^new:(.*)$} $source -> name]} {
    return [must [$block findNet $name] "net $name"]
  }
  utl::error FLW 961 "ECO: source $source is not understood."
}

# Driver of a net, through buffers
proc logical_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return $net
}

proc reconnect {iterm net} {
  global touched lost
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[logical_driver $old] eq [logical_driver $net]} {
      return 0
    }
    $iterm disconnect
    dict set lost [$old getName] 1
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  return 1
}

set file [open $edits]
set lines [split [read $file] "\n"]
close $file

# Cells and nets first, then moved loads, then pins
set rewired 0
set moved   0
foreach phase {cell net move pin} {
  foreach line $lines {
    if {[llength $line] == 0} continue
    set kind [lindex $line 0]
    if {$kind eq "flop"} { set kind cell }
    if {$kind eq "port"} { set kind pin }
    if {$kind ne $phase} continue
    switch [lindex $line 0] {
      cell {
        lassign $line - name master
        set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
        lappend new $inst
      }
      flop {
        lassign $line - name master gate
        # The list reading drops the escapes of the register's bus index,
        # which the database keeps in the frozen flip-flops' names
        set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
        set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
        lappend new $inst
        lappend flops [list $inst [must [$block findInst $gate] "clock gate $gate"]]
      }
      net {
        lassign $line - name inst_name pin
        set net [odb::dbNet_create $block $name]
        [must [[must [$block findInst $inst_name] "instance $inst_name"] findITerm $pin] "pin $pin"] connect $net
        dict set touched $name 1
      }
      move {
        lassign $line - from to
        set old [source_net $from]
        set net [source_net $to]
        foreach iterm [$old getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[lsearch -exact $new $inst] >= 0} continue
          # The scan path keeps the register's own output
          if {[[$iterm getMTerm] getName] eq "SI"} continue
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        foreach bterm [$old getBTerms] {
          $bterm disconnect
          $bterm connect $net
          incr moved
        }
        dict set touched [$old getName] 1
        dict set touched [$net getName] 1
      }
      pin {
        if {[lindex $line 0] eq "port"} {
          lassign $line - name source
          set bterm [must [$block findBTerm $name] "port $name"]
          set net [source_net $source]
          set old [$bterm getNet]
          if {$old ne "NULL" && [logical_driver $old] eq [logical_driver $net]} continue
          $bterm disconnect
          $bterm connect $net
          incr rewired
          continue
        }
        lassign $line - inst_name pin source
        set inst [must [$block findInst $inst_name] "instance $inst_name"]
        set iterm [must [$inst findITerm $pin] "pin $inst_name/$pin"]
        incr rewired [reconnect $iterm [source_net $source]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Gates left without a load
# ------------------------------------------------------------------------------
set removed {}
set queue [dict keys $lost]
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads > 0 || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $master] || [lsearch -exact $new $driver] >= 0} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr outputs }
  }
  if {$outputs != 1} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset touched $name
}

note "edits: [llength $new] cells added, $rewired pins and $moved loads rewired, [llength $removed] cells removed"
foreach item $removed {
  note "removed $item"
}

# ------------------------------------------------------------------------------
# Scan enable and clock of the new flip-flops
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_trace.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets of a clock gate: nets below its output, through buffers, that
# clock flip-flops
proc gate_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKBUF)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the centre of the other pins on its nets, the
# frozen cells are locked while the placer legalizes, and get their own
# status back after it.
proc net_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [center $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

foreach pass {0 1 2} {
  foreach inst $new {
    set place [net_center $inst]
    if {$place eq ""} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

foreach entry $flops {
  lassign $entry flop gate
  lassign [center $flop] x y

  # Nearest leaf of the register's own clock gate
  set best ""
  set best_distance 0
  foreach leaf [gate_leaves $gate] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "ECO: clock gate [$gate getName] has no leaf net for [$flop getName]."
  }
  [$flop findITerm CLK] connect $best
  dict set touched [$best getName] 1

  # The flip-flop goes beside the leaf's sink nearest to the leaf's driver,
  # inside the leaf's own spread, so its clock wire adds little to the
  # leaf's load: placed at the centre of its data nets, a new flip-flop of
  # eco-18 joined its leaf 36.3 um from the driver, and the leaf's clock
  # pins read 78.7 ps of transition against 75 ps
  set driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [center $driver] leaf_x leaf_y
  set near ""
  set near_distance 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $flop} continue
    lassign [center [$iterm getInst]] sink_x sink_y
    set distance [expr {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)}]
    if {$near eq "" || $distance < $near_distance} {
      set near [$iterm getInst]
      set near_distance $distance
    }
  }
  if {$near ne ""} {
    $flop setLocation {*}[center $near]
    $flop setPlacementStatus PLACED
  }
  note [format "clock %s on %s, placed beside %s, %.1f um from the leaf's driver" [$flop getName] [$best getName] \
    [expr {$near eq "" ? "its data nets" : [$near getName]}] [expr {$near_distance / double($dbu)}]]
}


# A gate whose one load is a register's data pin goes beside that register,
# so the chain's last wire is short
foreach inst $new {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} continue
  if {![[$load getInst] isPlaced]} continue
  $inst setLocation {*}[center [$load getInst]]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# New cells, for the repair and the route. Weak frozen drivers of new loads
# get no buffer by rule: the setup repair buffers the nets that timing needs,
# and the final report finds no slew or load limit broken.
set is_new {}
foreach inst $new {
  dict set is_new [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_status $name]} {
    $inst setPlacementStatus [dict get $frozen_status $name]
  }
}
check_placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each new flip-flop takes the scan enable of its scan neighbour and goes
# into that neighbour's chain just ahead of it, on clk only. The neighbour is
# the nearest frozen scan flip-flop on the new flip-flop's own leaf net, or
# the nearest on clk where the leaf has none. The frozen chains keep the
# flip-flops of a leaf together (flow/scan_order.tcl), so both new shift hops
# then stay on one leaf, where their clocks are close; across leaves, new
# hops read hold down to +2.1 ps at the fast corner (run eco-13).
set stitched {}
foreach entry $flops {
  lassign $entry flop gate
  lassign [center $flop] x y
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  set best_distance 0
  set best_same 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new $inst] >= 0} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL" || [clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set same [expr {[[$inst findITerm CLK] getNet] eq $leaf}]
    lassign [center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $same > $best_same || ($same == $best_same && $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
      set best_same $same
    }
  }
  set si_net [[$best findITerm SI] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $si_net
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $si_net [[$flop findITerm QN] getNet] [[$best findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  note [format "scan %s ahead of %s, %.1f um away, %s" [$flop getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [expr {$best_same ? "same leaf" : "other leaf"}]]
}
set lengths [write_chain_report $out/scan_chains_eco.txt]
note "scan chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------
# Frozen instances, clock nets and every net that kept its frozen pins are
# marked dont-touch, so the repair only sizes new cells and buffers nets that
# the ECO routes again anyway. Hold comes after the scan stitch, whose new
# shift paths are short.
set cell_limit $::env(CELL_LIMIT)

# Hold slack kept in hand at the ends that miss: the flow's own margin
# (HOLD_SLACK_MARGIN of the clock tree step), as the frozen layout keeps it
set hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
source $::env(ECO_REPAIR_TCL)

# New cells on a path, in order
proc new_cells_on {pins} {
  global is_new
  set cells {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[dict exists $is_new $name] && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# The failing setup paths, one an endpoint, with the new cells on each
proc report_failing {title} {
  global out
  set file [open $out/eco_paths.txt a]
  puts $file [format "%s: worst setup slack %.1f ps" $title [worst_slack -max -corner slow]]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
    puts $file [format "%8.1f %s -> %s, new: %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [join [new_cells_on [[$path_end path] pins]] " "]]
  }
  close $file
}

proc repair_new_logic {wires setup_margin {open_paths 0}} {
  global frozen_pins frozen_status is_new new cell_limit hold_margin
  set block [ord::get_db_block]
  set open_pins [pin_sets]
  set marked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set kept [expr {[dict exists $frozen_pins $name] && [dict get $frozen_pins $name] eq [dict get $open_pins $name]}]
    if {([$net getSigType] eq "CLOCK" || $kept) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }

  # Frozen nets on the paths that still fail may be buffered too. Their
  # drivers and loads keep their size and place.
  if {$open_paths} {
    set opened 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set pins [[$path_end path] pins]
      if {[llength [new_cells_on $pins]] == 0} continue
      foreach pin $pins {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [lsearch -exact $marked $net] >= 0} {
          $net setDoNotTouch 0
          incr opened
        }
      }
    }
    note "repair on $wires wires: $opened frozen nets on failing paths opened"
  }

  report_failing "before repair on $wires wires"
  note [format "repair on %s wires: worst setup slack before %.1f ps" $wires [worst_slack -max -corner slow]]
  eco_repair_setup $setup_margin
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]]} {
      incr added
    }
  }
  set hold_room [expr {100.0 * ($cell_limit - $added) / [llength [$block getInsts]]}]
  if {$hold_room > 0} {
    eco_repair_hold $hold_room $hold_margin
  }
  note [format "repair on %s wires: worst setup slack after %.1f ps, worst hold slack %.1f ps" $wires \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  foreach object $marked {
    $object setDoNotTouch 0
  }

  # Rebuilt cones can take new cells out, so the list is read again
  set repaired [expr {-[llength $new]}]
  set new {}
  set is_new {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]]} {
      lappend new $inst
      dict set is_new [$inst getName] 1
      incr repaired
    }
  }
  note "repair on $wires wires: $repaired cells added, [llength $new] new cells in all, limit $cell_limit"
  if {[llength $new] > $cell_limit} {
    utl::error FLW 964 "ECO: [llength $new] new cells, over the limit of $cell_limit."
  }
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name]} {
      $inst setPlacementStatus [dict get $frozen_status $name]
    }
  }
  check_placement
}

# The placement's wire estimate read up to 40 ps better than the extraction on
# the new paths, hence a second repair on the extracted wires of the first
# route. The first aims 20 ps past zero: in the eco-12 trials, margins of 0,
# 20 and 40 ps ended at +3.6 ps after the second repair with 147 to 149 new
# cells, and 80 ps at +2.5 ps with 152.
estimate_parasitics -placement
repair_new_logic placement 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Violations in a route's report
proc violation_count {file} {
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Round 1: every net whose pins changed in any way, by the pin sets before and
# after the edits, loses its wire and is routed again
set changed {}
dict for {name pins} [pin_sets] {
  if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne $pins} {
    lappend changed $name
  }
}
set changed_file [open $out/eco_changed_nets.txt w]
puts $changed_file [join [lsort $changed] "\n"]
close $changed_file
set destroyed [destroy_wires $changed]
note "round 1: [llength $changed] nets with changed pins ([dict size $touched] touched by the edits), wires destroyed on $destroyed"
global_connect
global_route -end_incremental
detailed_route -output_drc $out/eco_drc_1.rpt -verbose 1
set violations [violation_count $out/eco_drc_1.rpt]
note "round 1: $violations violations left"

# Repair on the extracted wires of round 1. The nets of every new cell lose
# their wires and are routed again, since a resized cell's pins move.
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_route.spef
  read_spef $out/eco_route.spef
  global_route -start_incremental
  repair_new_logic extracted 5 1
  set again {}
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set again [$net getName] 1
      }
    }
  }
  set destroyed [destroy_wires [dict keys $again]]
  note "round 1, after repair: [dict size $again] nets of new cells, wires destroyed on $destroyed"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc_1b.rpt -verbose 1
  set violations [violation_count $out/eco_drc_1b.rpt]
  note "round 1, after repair: $violations violations left"
}

# Round 2, where the incremental route does not close: every net is routed
# afresh from a full global route, as the frozen flow's route step did on the
# same placement
if {$violations > 0} {
  set all {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend all [$net getName]
  }
  set destroyed [destroy_wires $all]
  note "round 2: wires destroyed on $destroyed nets"
  global_route -allow_congestion
  detailed_route -output_drc $out/eco_drc_2.rpt -verbose 1
  set violations [violation_count $out/eco_drc_2.rpt]
  note "round 2: $violations violations left"
}

# ------------------------------------------------------------------------------
# Threshold swap on the routed wires
# ------------------------------------------------------------------------------
# Sign-off's extraction read the new logic of u3_drop_cause[1] 12 ps slower
# than this session's on the same routed wires, where it missed by 0.1 ps
# through a new LVT AO332 (run eco-18), so the aim is 15 ps. New cells on
# paths that end under the aim on the last route take the SLVT cell of their
# function and size, whose pins and obstructions are those of the cell they
# replace, so no wire moves and no cell is added.
set swap_aim 15.0
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_swap.spef
  read_spef $out/eco_swap.spef
  note [format "threshold swap: worst setup slack before %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  set swapped {}
  for {set pass 1} {$pass <= 10} {incr pass} {
    set count [llength $swapped]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $swap_aim] {
      foreach name [new_cells_on [[$path_end path] pins]] {
        set inst [$block findInst $name]
        if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> function vt]} continue
        if {[regexp {x1p|xp} $function] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $function]} continue
        set faster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        lappend swapped $name
      }
    }
    if {[llength $swapped] == $count} break
  }
  note [format "threshold swap: %d new cells to SLVT, worst setup slack after %.1f ps, worst hold slack %.1f ps" \
    [llength $swapped] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
set names {}
foreach inst $new {
  lappend names [$inst getName]
}
set list [open $out/eco_cells.txt w]
puts $list [join $names "\n"]
close $list
close $report
write_db $out/reasm.odb

if {$violations > 0} {
  utl::error FLW 963 "ECO: the route ends with $violations violations."
}
