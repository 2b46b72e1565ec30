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
global_connect
detailed_placement
