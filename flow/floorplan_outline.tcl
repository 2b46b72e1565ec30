# ==============================================================================
# floorplan_outline.tcl
# Fixed die and core outline, and the netlist's utilisation
# ==============================================================================
# Utilisation is standard-cell and macro area over the core less the keep-out.
# Flip-flops count at the size of the scan flip-flops that replace them right
# after the floorplan.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

set keepout $::env(REASM_KEEPOUT)

# ------------------------------------------------------------------------------
# Width and height
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze, from that netlist's area at 62%, and
# utilisation now follows the netlist. The bank rows need four banks of two
# buffer macros facing across a 14 um channel and the 40 um east strip; the
# height holds both rows and the middle band's reference copies stacked under
# the key addresses.
set buffer  [$db findMaster fakeram7_256x256]
set copy    [$db findMaster fakeram_256x128]
set address [$db findMaster fakeram7_64x256]
set buffer_width   [expr {double([$buffer getWidth]) / $dbu}]
set buffer_height  [expr {double([$buffer getHeight]) / $dbu}]
set copy_height    [expr {double([$copy getHeight]) / $dbu}]
set address_height [expr {double([$address getHeight]) / $dbu}]

set least_width  [expr {4 * (2 * $buffer_width + 14.0) + 3 * 2.16 + $keepout + 2.0}]
set least_height [expr {2 * $buffer_height + $copy_height + $address_height + 3 * 6.0 + 2.0}]

lassign $::env(REASM_CORE_SIZE) width height
if {$width < $least_width || $height < $least_height} {
  utl::error FLW 940 [format "Core %.3f x %.3f um is smaller than the macro rows need, %.3f x %.3f um." \
    $width $height $least_width $least_height]
}

set margin $::env(REASM_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "standard cells  %10.1f um2 (%d flip-flops at scan size)" $cell_area $flops]
puts $report [format "macros          %10.1f um2" $macro_area]
puts $report [format "keep-out        %10.1f um2" [expr {$keepout * $keepout}]]
puts $report [format "core            %10.3f x %.3f um" $width $height]
puts $report [format "utilisation     %10.2f %%" $achieved]
close $report
puts "Outline: core $width x $height um, utilisation [format %.2f $achieved]%"
