# ==============================================================================
# route_detailed_post.tcl
# Timing repair and report after detailed routing
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set spef     $::env(RESULTS_DIR)/5_2_route.spef

# ------------------------------------------------------------------------------
# Port budgets on the routed wires
# ------------------------------------------------------------------------------
# The constraints that the stage loads were written once the clock tree
# stood, so their port budgets count from the register that was nearest the
# mean clock arrival on estimated wires. The final report and sign-off pick
# that register again on extracted wires. Here the constraints are read again
# on this extraction, so that repair times the ports as they do: with the
# old reference, repair read the egress paths from m_axis_tready 10.5 ps
# better than the final report (run hold-1).
proc read_budgets_on_wires {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(REASM_SDC)
}
read_budgets_on_wires $platform $spef

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
# The router's own repair step, where the tool settings name one
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
  set before [llength [[ord::get_db_block] getInsts]]
  source $::env(ROUTE_REPAIR_TCL)
  utl::info FLW 950 "Routed repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added."
}

# ------------------------------------------------------------------------------
# Router violations after the repair
# ------------------------------------------------------------------------------
# The repair routes the nets that it changed again after the router's own
# report was written, so the whole layout is checked once more
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_check_drc.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
read_budgets_on_wires $platform $spef
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $::env(REPORTS_DIR)/drt_timing.txt w]
puts $report [format "worst setup slack, slow   %9.1f ps" [worst_slack -max -corner slow]]
puts $report [format "total negative slack      %9.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack, fast    %9.1f ps" [worst_slack -min -corner fast]]
puts $report [format "worst hold slack, slow    %9.1f ps" [worst_slack -min -corner slow]]
puts $report [format "hold buffers              %9d" $hold_buffers]
close $report
