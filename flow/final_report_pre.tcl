# ==============================================================================
# final_report_pre.tcl
# Resistance of the top straps before the final report
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# Netlist readers refuse a net that shares an instance's name
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 980 "Net [$net getName] shares its name with an instance."
  }
}
