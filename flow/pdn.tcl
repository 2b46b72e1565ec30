# ==============================================================================
# pdn.tcl
# Power grid of the reassembly block
# ==============================================================================
# Standard-cell rails on M1 and M2, M5 straps over every macro to reach its M4
# supply pins, and a mesh from M6 to M9 with the supply pins on M9. Nothing is
# drawn on M1 to M5 in the keep-out, which has no rows and no macro.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M6 straps lie over the macros only. Over the rows they would cover rails
# that then have no free crossing with M7, which strands the short rails in
# the banks' channels, and M6 is the horizontal layer that the buses need.
# M7 straps stand 10.8 um apart, which leaves one pair of via stacks in each
# channel between facing banks. M8 and M9 carry no signals, so their straps
# are as wide as the kit allows and 6 um apart.
# They spread each bump's current, since the grid is fed at bumps on a 40 um
# pitch and not over every strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

# The rows between the first and the last pair of facing register files get
# a second M7 pair at their far ends, which the 10.8 um pitch leaves 10 um
# from any strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 81.92 -offset 231.70 -number_of_straps 2
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 4.0 -extend_to_boundary

# The rails meet M7, the first upright layer of the mesh. The cut pitches of
# the rails' stacks and of M8 to M9 keep the via arrays to the kit's spacing
# rules: left to its default, the stack puts its V6 cuts 34 nm apart across
# the M7 strap, where the deck asks for 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# M5 straps cross the macros' M4 supply pins, and M6 straps join them to the
# M7 straps of the core. The cut pitch of M6 to M7 keeps the via arrays to the
# kit's spacing rules. A macro grid's straps end at its macro, and the halo of
# 0.5 um keeps the grids of stacked macros apart, since a strap in a
# neighbour's halo is dropped.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# The key tags are 6 um high, so their M6 straps lie closer
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tags -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 1.2 -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.078

# The register files draw as much as a bank on a twelfth of its area. Their
# own M7 straps lie inside them, since the core's M7 straps can miss an
# 8.36 um wide macro, and then join the M8 straps above.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.2
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}
