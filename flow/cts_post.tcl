# ==============================================================================
# cts_post.tcl
# Macro clock pins, timing repair and arrival report after the tree
# ==============================================================================

source $::env(PROJECT_DIR)/flow/clock_arrival.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read once the tree stands
set ::clock_tree_built 1
source $::env(REASM_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/cts_macro_clocks.tcl

# ------------------------------------------------------------------------------
# Port registers near the registers' mean
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/cts_port_registers.tcl

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/cts_clock_slew.tcl

# ------------------------------------------------------------------------------
# Scan chains in clock order
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_order.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set kind [expr {[string match hold* [$inst getName]] ? "hold" : "setup"}]
  dict incr added $kind
}
set report [open $::env(REPORTS_DIR)/cts_timing.txt w]
puts $report [format "worst setup slack, slow   %9.1f ps" [worst_slack -max -corner slow]]
puts $report [format "total negative slack      %9.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack, fast    %9.1f ps" [worst_slack -min -corner fast]]
puts $report [format "worst hold slack, slow    %9.1f ps" [worst_slack -min -corner slow]]
puts $report [format "hold buffers added        %9d" [expr {[dict exists $added hold] ? [dict get $added hold] : 0}]]
puts $report [format "other cells added         %9d" [expr {[dict exists $added setup] ? [dict get $added setup] : 0}]]
close $report
write_clock_report $::env(REPORTS_DIR)/clock_arrivals.txt clk {slow fast}
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.txt
