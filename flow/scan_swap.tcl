# ==============================================================================
# scan_swap.tcl
# Replaces flip-flops by scan flip-flops
# ==============================================================================
# Each DFFHQNx1..x3 becomes the SDFH of the same size and threshold, with SE
# on scan_en. Until the chains are stitched, SI reads the flip-flop's own QN.
# Both stages of every two-flop synchronizer (registers meta and q of
# sync_2ff) stay plain flip-flops.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 900 "The netlist has no net scan_en."
}

# First and second stages of the synchronizers
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
    dict set synchronizers $prefix 1
  }
}

set swapped 0
set kept    0
set flops [$block getInsts]
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set inst_name [$inst getName]
  if {[regexp {^(.*)\.(meta|q)\$} $inst_name -> prefix] && [dict exists $synchronizers $prefix]} {
    incr kept
    continue
  }

  # The scan cell has two more pins, so the instance is made anew under its
  # own name and wired as before.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_scan_loop"]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
utl::info FLW 902 "Scan flip-flops: $swapped swapped, $kept synchronizer stages kept plain."
