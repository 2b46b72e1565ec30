# ==============================================================================
# clock_arrival.tcl
# Clock arrivals at registers, macros and port registers
# ==============================================================================

# Mid-way between early and late arrival of the rising edge at a pin
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  list $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values 0] [lindex $values end]
}

# Register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

# Registers that the data ports reach or are fed from, scan ports included;
# clocks, resets and the test-mode pins left out
proc port_register_pins {clock} {
  set registers {}
  set inputs  {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni {clk reg_clk rst_n reg_rst_n scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set outputs [get_ports * -filter "direction == output"]
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![string match fake* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Report of each kind of clock pin at each corner
proc write_clock_report {path clock corners} {
  set report [open $path w]
  set registers [register_clock_pins $clock]
  set ports     [port_register_pins $clock]
  set macros    [macro_clock_pins]
  puts $report [format "%-8s %-16s %7s %9s %9s %9s %9s" corner pins count mean min max "vs reg"]
  foreach corner $corners {
    set register_mean ""
    foreach {kind pins} [list registers $registers "port registers" $ports macros $macros] {
      set values {}
      foreach pin $pins {
        set arrival [pin_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          lappend values $arrival
        }
      }
      lassign [statistics $values] count mean low high
      if {$register_mean eq ""} {
        set register_mean $mean
      }
      puts $report [format "%-8s %-16s %7d %9.1f %9.1f %9.1f %+9.1f" $corner $kind $count $mean $low $high \
        [expr {$mean - $register_mean}]]
    }
  }
  puts $report ""
  puts $report "Times in ps, mid-way between early and late arrival of the rising edge of $clock."
  close $report
}
