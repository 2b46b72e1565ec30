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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 4.0 -extend_to_boundary

# The rails meet M7, the first upright layer of the mesh. The cut pitch of M8
# to M9 keeps the via arrays to the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# M5 straps cross the macros' M4 supply pins, and M6 straps join them to the
# M7 straps of the core. The cut pitch of M6 to M7 keeps the via arrays to the
# kit's spacing rules.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# The key tags are 6 um high, so their M6 straps lie closer
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tags -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 2.4 -offset 0.6
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.078
