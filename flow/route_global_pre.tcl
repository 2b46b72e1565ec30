# ==============================================================================
# route_global_pre.tcl
# Global route capacity on M6
# ==============================================================================

# M6 is the only horizontal layer over the bank rows. The global router keeps
# 10% of its tracks back there instead of the platform's 25%, because every
# edge over the reduced capacity still had free tracks in the first runs and
# the detours it took lost up to 200 ps on the banks' read data.
set_global_routing_layer_adjustment M6 0.10

# Reset pin buffers
# The reset pins reach their synchronizers and the scan-mode bypass with no
# cell between, since port buffering leaves them out; each gets one buffer
# so that no port meets logic directly.
# The buffer and the pin's net are kept from repair, which had removed the
# buffer on rst_n again and put two of its own on the net.
foreach port {rst_n reg_rst_n} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
  set_dont_touch [get_nets $port]
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
}

# Reset bypass select
# Both modes hold scan_mode at a constant, so repair leaves the slew of the
# bypasses' inverted select alone, and the single inverter that synthesis
# gives the three bypasses, which lie far apart, broke the slew limit. Its
# driver is sized up here, and stays kept from repair as before.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match *u_bypass [$inst getName]]} continue
  set net [[$inst findITerm B1] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^INVx[12]_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> flavour]} {
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster INVx4_$flavour]
      $driver setDoNotTouch $kept
      utl::info FLW 960 "Reset bypass select: [$driver getName] now INVx4_$flavour."
    }
  }
}

global_connect
detailed_placement

# Timing repair at global route
# The stock step calls the repair with the flow's margins only; the hold
# repair's own arguments (HOLD_REPAIR_ARGS) are added to that call here, as
# after the clock tree. The constraints are read again on the global routes
# first, so that the port budgets count from the register nearest the mean
# clock arrival on these wires, as the final report and sign-off pick it on
# theirs.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    source $::env(REASM_SDC)
    stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
