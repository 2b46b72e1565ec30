# ==============================================================================
# route_global_post.tcl
# Timing at global route, before detailed routing
# ==============================================================================

set report [open $::env(REPORTS_DIR)/grt_timing.txt w]
puts $report [format "worst setup slack, slow   %9.1f ps" [worst_slack -max -corner slow]]
puts $report [format "total negative slack      %9.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack, fast    %9.1f ps" [worst_slack -min -corner fast]]
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/grt_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > $::env(REPORTS_DIR)/grt_paths.txt
