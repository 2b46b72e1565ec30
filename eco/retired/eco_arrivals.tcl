# ==============================================================================
# eco_arrivals.tcl
# Latest arrival at every gate output of the frozen layout, for the ECO
# ==============================================================================
# The ECO's edit script takes a late frozen source past new gates, and picks
# it by these arrivals: the slow corner, the final stage's extraction and
# the functional constraints, read after the parasitics as in the final
# report. One line a gate output pin: INSTANCE PIN ARRIVAL_PS.

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set macros   {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}

define_corners slow
foreach vt {LVT RVT SLVT} {
  read_liberty -corner slow $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner slow $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty -corner slow $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner slow $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner slow $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty -corner slow $libs/$macro.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    puts $out [format "%s %s %.1f" [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] $arrival]
    incr count
  }
}
close $out
if {$count == 0} {
  utl::error FLW 990 "No arrival written for the ECO."
}
utl::info FLW 991 "ECO arrivals: $count gate outputs."
