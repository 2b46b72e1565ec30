# ==============================================================================
# views_abstract.tcl
# LEF abstract and netlist of a final layout
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# The routing obstructions over the north-east keep-out only keep the block's
# own router out. They are dropped from this session before the abstract is
# written, so that the chip can place and wire its process monitor there on
# M1 to M5. The saved database keeps them.
set die    [$block getDieArea]
set opened 0
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > 5} continue
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  odb::dbObstruction_destroy $obstruction
  incr opened
}
if {$opened != 5} {
  utl::error FLW 960 "Expected the keep-out's obstructions on M1 to M5, found $opened."
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Shapes are grown and merged by the default factor, so that open areas such
# as the keep-out stay open on the layers that have them.
write_abstract_lef $::env(LEF)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps, fill and decaps carry no logic and are left out, as in the final
# stage's own netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(VERILOG)
