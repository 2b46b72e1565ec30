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
# The clock tree's delay buffers and their output nets share names, which
# netlist readers refuse. Those nets get a suffix before the DEF and the
# netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 980 "Nets renamed apart from instances: $renamed"
