# ==============================================================================
# report_place.tcl
# Timing and cell counts of the placed design
# ==============================================================================
# Ideal clocks, estimated wires; the constraints' derates and uncertainty.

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
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------
set report [open $out/timing.txt w]
puts $report [format "worst setup slack, slow corner  %8.1f ps" [worst_slack -max -corner slow]]
puts $report [format "total negative slack, slow      %8.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "worst hold slack, fast corner   %8.1f ps" [worst_slack -min -corner fast]]
close $report
report_checks -corner slow -path_delay max -group_path_count 40 -sort_by_slack -format end > $out/endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $out/paths.txt

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set total 0
set slvt  0
set scan  0
set flops 0
set taps  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match TAPCELL* $master]} {
    incr taps
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[string match SDFH* $master]} { incr scan }
  if {[string match DFF* $master]} { incr flops }
}
set report [open $out/cells.txt w]
puts $report "placed cells, taps and macros aside: $total"
puts $report "tap cells:                         $taps"
puts $report "scan flip-flops:                   $scan"
puts $report "plain flip-flops (synchronizers):  $flops"
puts $report [format "SLVT share:                        %.1f %%" [expr {100.0 * $slvt / $total}]]
close $report
