# ==============================================================================
# eco_repair.tcl
# Setup and hold repair of the ECO's new logic
# ==============================================================================
# Sourced by the ECO script, which marks the frozen design dont-touch first.
# The setup moves leave out cell moves and the clock tree changes of the
# repair's last step, so no frozen instance moves.

# The ECO counts cells, not area: sizing, threshold swaps and rebuilt new
# cones go first, at a high price on period, and buffers only after them
proc eco_repair_setup {setup_margin} {
  set_opt_config -area_per_period 30
  repair_timing -setup -sequence "size,swap,vt_swap,remap" -skip_last_gasp -setup_margin $setup_margin
  repair_timing -setup -sequence "size,buffer,swap,vt_swap" -skip_last_gasp -setup_margin $setup_margin
}

# Hold buffers go only to ends that miss the margin, up to the cells left
# under the limit
proc eco_repair_hold {buffer_percent hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $buffer_percent
}
