# ==============================================================================
# scan_trace.tcl
# Scan chain tracing and the chain report
# ==============================================================================
# The report is read back from the netlist, from each scan_in pin through
# buffers and inverters to the next SI pin, lockup latch or scan_out pin.
# Its format:
#
#   chain INDEX SCAN_IN SCAN_OUT FLOPS
#   flop POSITION INSTANCE CLOCK PARITY
#   latch INSTANCE CLOCK PARITY
#   out SCAN_OUT PARITY
#   end
#
# Instance names are the netlist's, without escapes. POSITION counts from 0
# at scan_in. PARITY is the number of inversions, mod
# 2, from the scan_in pin to the value that the element stores, or for the
# out line to the scan_out pin. A bit shifted in at scan_in thus lands in a
# flop as bit ^ PARITY, and leaves at scan_out after FLOPS clocks as
# bit ^ PARITY of the out line. Every SDFH stores SI and drives only QN, so
# each flop adds one inversion. The lockup latch is transparent while its
# clock is low and is no shift stage.

# A clock net leads back through clock gates, buffers and inverters to a port
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[[$input getMTerm] getName] in {CLK A}} {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# Scan elements that a net reaches through buffers and inverters
proc scan_loads {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV|CKBUF|CKINV)} $master] && $pin eq "A"} {
      set next [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $next]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list out $bterm $parity]
    }
  }
  return $found
}

# Writes the report and returns the chain lengths
proc write_chain_report {path} {
  set block [ord::get_db_block]
  set report [open $path w]
  set lengths {}
  set index 0
  while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net    [$in_port getNet]
    set parity 0
    set lines  {}
    set flops  0
    set out    ""
    while {$out eq ""} {
      set loads [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
      if {[llength $loads] != 1} {
        close $report
        utl::error FLW 920 "Chain [$in_port getName] reaches [llength $loads] scan elements after $flops flip-flops."
      }
      lassign [lindex $loads 0] kind element step
      set parity [expr {($parity + $step) % 2}]
      switch $kind {
        flop {
          set clock [clock_port [[$element findITerm CLK] getNet]]
          lappend lines "flop $flops [string map {\\ {}} [$element getName]] $clock $parity"
          incr flops
          set net [[$element findITerm QN] getNet]
          set parity [expr {1 - $parity}]
        }
        latch {
          set clock [clock_port [[$element findITerm CLK] getNet]]
          lappend lines "latch [$element getName] $clock $parity"
          set net [[$element findITerm Q] getNet]
        }
        out {
          set out [$element getName]
          lappend lines "out $out $parity"
        }
      }
    }
    puts $report "chain $index [$in_port getName] $out $flops"
    puts $report [join $lines "\n"]
    puts $report "end"
    lappend lengths $flops
    incr index
  }
  close $report
  return $lengths
}
