# ==============================================================================
# synth.tcl
# Synthesis of the reassembly block with gatesyn
# ==============================================================================
# Settings come from the environment that tools.mk exports: SYNTH_TOP,
# SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, PLATFORM_DIR.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set lefs     $platform/lef

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
# LVT first, since the first library sets the units, then RVT and SLVT. The
# macros come last.
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $libs/$macro.lib
}

read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lefs/$macro.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The platform's thin cells crowd the routing. Flip-flops are LVT rising-edge
# DFFHQN only: DFFHQx4 has no scan twin, and the scan swap after the
# floorplan maps DFFHQNx1..x3 onto SDFHx1..x3. Latches, scan cells and clock
# gates come only where the RTL instantiates them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL* DFFLQ* DFFASRHQN*
  DFFHQx4_ASAP7_75t_*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and stay even where they are constant or equal,
# so that the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The scan-mode bypass of each reset synchronizer is the RTL's own kit cell,
# between nets of its own.
set_dont_touch [get_cells {u_resets.*.u_bypass}]
set_dont_touch [get_nets {*.rst_out_n *.synced_n}]

# Each bank's merge of the read return keeps its net, so the row's OR chain
# stays one gate a bit at every bank instead of becoming a tree.
set_dont_touch [get_nets {u_cellbuf.row_merge*}]

# The constraints count port budgets from the mean clock arrival at the
# registers, so synthesis takes the clock tree's latency as zero
set_clock_latency 0 [all_clocks]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
file mkdir $out/reports
synthesize -effort high -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
write_register_record $out/reports/registers.tsv
write_netlist $out/$top.v
