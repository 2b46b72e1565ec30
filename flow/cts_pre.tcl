# ==============================================================================
# cts_pre.tcl
# Clock wires on M5 and macro clock pins held back
# ==============================================================================

# The tree is routed on M5, whose resistance is a third of the platform's
# estimate for clock wires
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder balances the macros on a tree of their own, which clocks
# them well before the registers. Their pins leave the clock net here and join
# the register tree after it is built, about 25 ps ahead of the registers, so
# that the macros' 50 ps hold is met without a buffer at each input.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Clock tree: [llength $::macro_clock_pins] macro clock pins held back."
