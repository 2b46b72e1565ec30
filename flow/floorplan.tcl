# ==============================================================================
# floorplan.tcl
# Keep-out of the process monitor and scan flip-flops
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# North-east keep-out
# ------------------------------------------------------------------------------
# The chip's process monitor takes 40 x 40 um in the north-east corner of the
# core. The box runs on over the margin to the die's corner, and holds no row,
# no cell and no wire on M1 to M5.
set core [$block getCoreArea]
set die  [$block getDieArea]
set side [expr {round($::env(REASM_KEEPOUT) * $dbu)}]
set keepout_x0 [expr {[$core xMax] - $side}]
set keepout_y0 [expr {[$core yMax] - $side}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

# Rows that reach into it end at its west side
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  lassign [$row getOrigin] x y
  set orient     [$row getOrient]
  set spacing    [$row getSpacing]
  set sites      [expr {($keepout_x0 - $x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach level {1 2 3 4 5} {
  set layer [$tech findRoutingLayer $level]
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Reset bypass of scan mode
# ------------------------------------------------------------------------------
# In functional mode scan_mode is held at 0, which blocks the paths from the
# reset pins through the bypass muxes only while scan_mode reaches those muxes
# as a pin of its own. Repairs that rebuild logic can fold it into wider gates,
# and a reset pin then reaches the reset-gated outputs within one cycle. The
# gates that read scan_mode, directly or through one inverter or buffer, keep
# their form.
set bypass [$block findNet scan_mode]
set kept 0
foreach reader [$bypass getITerms] {
  if {![$reader isInputSignal]} continue
  set inst [$reader getInst]
  $inst setDoNotTouch 1
  incr kept
  set master [$inst getMaster]
  if {![regexp {^(INV|BUF)} [$master getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        [$next getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
}
utl::info FLW 903 "Reset bypass: $kept gates that read scan_mode keep their form."
