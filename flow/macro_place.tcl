# ==============================================================================
# macro_place.tcl
# Macro placement by the data flow
# ==============================================================================
# Macros are found by cell and taken in name order. Their pins lie on M4 along
# one side edge, so each pair of macros faces across a channel that holds the
# registers serving both: the west macro of a pair is mirrored (MY, or R180 in
# the north row) and the east one is not (R0, or MX in the north row).

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set x0    [expr {double([$core xMin]) / $dbu}]
set y0    [expr {double([$core yMin]) / $dbu}]
set x1    [expr {double([$core xMax]) / $dbu}]
set y1    [expr {double([$core yMax]) / $dbu}]

proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc size_of {cell} {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# A pair facing across a channel: the west macro has its pins on its east edge
proc place_pair {west east x y width channel west_orient east_orient} {
  place $west $x $y $west_orient
  place $east [expr {$x + $width + $channel}] $y $east_orient
}

# ------------------------------------------------------------------------------
# Cell buffer rows
# ------------------------------------------------------------------------------
# Banks 0 to 3 along the south edge, banks 4 to 7 along the north edge, west to
# east. Each bank's two macros (beat bits 255:0 and 511:256) face across a
# 14 um channel for the bank's registers. The rows stop short of the 40 um
# east strip that holds the gather's egress registers and the keep-out.
lassign [size_of fakeram7_256x256] buffer_width buffer_height
set buffer     [macros_of fakeram7_256x256]
set bank_pitch [expr {2 * $buffer_width + 14.0 + 2.16}]
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set x [expr {$x0 + $column * $bank_pitch}]
  set low  [lindex $buffer [expr {2 * $bank}]]
  set high [lindex $buffer [expr {2 * $bank + 1}]]
  if {$bank < 4} {
    place_pair $low $high $x $y0 $buffer_width 14.0 MY R0
  } else {
    # 0.1 um below the core's top, as the placer rounds macros onto the tracks
    place_pair $low $high $x [expr {$y1 - $buffer_height - 0.1}] $buffer_width 14.0 R180 MX
  }
}

# ------------------------------------------------------------------------------
# Middle band
# ------------------------------------------------------------------------------
# The lookup's macros and the update's macros sit in the middle of the band,
# with the ingress and engines to the west and the gather to the east. The
# band keeps 6 um from each row.
set band_y0   [expr {$y0 + $buffer_height + 6.0}]
set band_y1   [expr {$y1 - $buffer_height - 6.0}]
set cluster_x [expr {$x0 + 0.28 * ($x1 - $x0)}]

# Reference copies, two facing pairs at the bottom of the band
lassign [size_of fakeram_256x128] copy_width copy_height
set copies [macros_of fakeram_256x128]
set x $cluster_x
foreach {west east} $copies {
  place_pair $west $east $x $band_y0 $copy_width 8.0 MY R0
  set x [expr {$x + 2 * $copy_width + 8.0 + 6.0}]
}

# Key tags, one column beside the copies, way by way from the bottom
lassign [size_of fakeram7_64x28] tag_width tag_height
set y $band_y0
foreach tag [macros_of fakeram7_64x28] {
  place $tag $x $y MY
  set y [expr {$y + $tag_height + 1.08}]
}
set x [expr {$x + $tag_width + 8.0}]

# Context state, links and free lists, facing pairs in three columns and two
# rows beside the key tags. Their pins lie as densely as the buffers' along a
# shorter edge, so their channels are as wide as the banks' and the columns
# keep 6 um apart.
lassign [size_of fakeregfile_128x64] file_width file_height
set files [macros_of fakeregfile_128x64]
set pair 0
foreach {west east} $files {
  set column [expr {$pair % 3}]
  set row    [expr {$pair / 3}]
  set px [expr {$x + $column * (2 * $file_width + 14.0 + 6.0)}]
  set py [expr {$band_y0 + $row * ($file_height + 4.0)}]
  place_pair $west $east $px $py $file_width 14.0 MY R0
  incr pair
}

# Key addresses, two facing pairs along the top of the band
lassign [size_of fakeram7_64x256] address_width address_height
set x $cluster_x
foreach {west east} [macros_of fakeram7_64x256] {
  place_pair $west $east $x [expr {$band_y1 - $address_height}] $address_width 8.0 MY R0
  set x [expr {$x + 2 * $address_width + 8.0 + 6.0}]
}
