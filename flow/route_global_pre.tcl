# ==============================================================================
# route_global_pre.tcl
# Global route capacity on M6
# ==============================================================================

# M6 is the only horizontal layer over the bank rows. The global router keeps
# 10% of its tracks back there instead of the platform's 25%, because every
# edge over the reduced capacity still had free tracks in the first runs and
# the detours it took lost up to 200 ps on the banks' read data.
set_global_routing_layer_adjustment M6 0.10
