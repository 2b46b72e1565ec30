# ==============================================================================
# report_hold_buffers.tcl
# Hold buffers by the class of pin they delay
# ==============================================================================
# Each hold buffer's output is followed through further buffers to the pins
# it reaches. A buffer counts once, in the first class that it reaches in the
# order below: scan input of a flip-flop, macro input, functional input of a
# flip-flop or latch, other logic, output port.

read_db $::env(ODB)
set block [ord::get_db_block]

proc reached_pins {net seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]] || [regexp {^(BUF|HB)} [$master getName]]} {
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_pins [$output getNet] visited]
        }
      }
      continue
    }
    lappend found [list [$master getName] [[$iterm getMTerm] getName] [$master isBlock]]
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend found [list port port 0]
  }
  return $found
}

proc pin_class {master pin block} {
  if {$block} {
    return "macro input"
  }
  if {$master eq "port"} {
    return "output port"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return [expr {$pin eq "SI" ? "scan input" : ($pin eq "SE" ? "scan enable" : "flip-flop data")}]
  }
  return "other logic"
}

set order {"scan input" "scan enable" "macro input" "flip-flop data" "other logic" "output port"}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set visited [dict create [$inst getName] 1]
  set classes {}
  foreach entry [reached_pins $output visited] {
    lappend classes [pin_class {*}$entry]
  }
  foreach class $order {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}

puts [format "%-16s %7d" "hold buffers" $total]
foreach class $order {
  puts [format "%-16s %7d" $class [dict get $counts $class]]
}
