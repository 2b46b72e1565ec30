# ==============================================================================
# views_timing.tcl
# Timing model and parasitics at one corner
# ==============================================================================
# One corner is loaded in each session. With both loaded, the fast model
# takes the slow corner's clock to output, which hides hold misses at the top.

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set macros   {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# The macros have one typical view, which both corners read
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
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

read_db $::env(ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints and model
# ------------------------------------------------------------------------------
# The port budgets count from the clock arrivals on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(LIB)

# ------------------------------------------------------------------------------
# Clock arrivals behind the clock ports
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/clock_arrival.tcl
foreach clock {clk reg_clk} {
  write_clock_report $::env(ARRIVALS)_$clock.txt $clock [list $corner]
}
