# ==============================================================================
# views_check.tcl
# Hand-off netlist, parasitics and constraints read back
# ==============================================================================

set libs   $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set tag    [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}

read_verilog $::env(VERILOG)
link_design $::env(TOP)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# views.mk fails the check on any message between the two marks
set ::clock_tree_built 1
puts "views-check: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "views-check: read"

puts [format "views-check: %s %s setup %.1f ps, hold %.1f ps" $::env(MODE) $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
