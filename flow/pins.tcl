# ==============================================================================
# pins.tcl
# Pin sides by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[ord::get_db] findMaster fakeram7_256x256] getHeight]) / $dbu}]

# Ingress on the west edge, level with the middle band
set band_y0 [expr {$core_y0 + $row_height + 2.0}]
set band_y1 [expr {$core_y1 - $row_height - 2.0}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$band_y0-$band_y1

# Egress on the east edge, below the keep-out
set egress_y1 [expr {$core_y1 - $::env(REASM_KEEPOUT) - 2.0}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:0-$egress_y1

# Register port, clocks, resets and test on the south edge, clocks in its middle
set_io_pin_constraint -pin_names [get_ports {clk reg_clk}] \
  -region bottom:[expr {0.45 * $die_width}]-[expr {0.55 * $die_width}]
set_io_pin_constraint -pin_names [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n reg_ack reg_rdata* rst_n scan_en scan_mode}] \
  -region bottom:*

# Each scan chain's pins under the stripe of the core that its chain takes
set chains 16
set stripe [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x0 [expr {$chain * $stripe}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    -region bottom:$x0-[expr {$x0 + $stripe}]
}
