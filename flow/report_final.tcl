# ==============================================================================
# report_final.tcl
# Timing, clocks, cells and scan chains of the routed design
# ==============================================================================
# Parasitics extracted from the routed wires, clocks propagated.

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set out      $::env(OUT)
set macros   {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $libs/$macro.lib
  }
}

read_db $::env(ODB)
source $platform/setRC.tcl

# Timing reads the extraction back from its SPEF. The constraints come after
# it, because the port budgets count from the clock arrivals on these wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reasm.spef
read_spef $out/reasm.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set report [open $out/timing.txt w]
puts $report [format "worst setup slack, slow   %9.1f ps" [worst_slack -max -corner slow]]
puts $report [format "worst setup slack, fast   %9.1f ps" [worst_slack -max -corner fast]]
puts $report [format "total negative slack      %9.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack, fast    %9.1f ps" [worst_slack -min -corner fast]]
puts $report [format "worst hold slack, slow    %9.1f ps" [worst_slack -min -corner slow]]
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.txt

source $::env(PROJECT_DIR)/flow/clock_arrival.tcl
write_clock_report $out/clock_arrivals.txt clk {slow fast}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts "taps and fill"
  } else {
    dict incr counts cells
    if {[string match hold* [$inst getName]]} { dict incr counts "hold buffers" }
    if {[string match SDFH* $master]} { dict incr counts "scan flip-flops" }
    if {[string match *_SL $master]} { dict incr counts "SLVT cells" }
  }
}
set report [open $out/cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-16s %8d" $kind $count]
}
close $report

# ------------------------------------------------------------------------------
# Scan chains and layout
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_trace.tcl
set lengths [write_chain_report $out/scan_chains.txt]
utl::info FLW 940 "Scan chains traced: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops."
write_def $out/reasm.tmp.def
