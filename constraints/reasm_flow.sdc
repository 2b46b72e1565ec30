# ==============================================================================
# reasm_flow.sdc
# Layout constraints of the reassembly block
# ==============================================================================
# Times in ps, capacitances in fF.

source $::env(PROJECT_DIR)/constraints/reasm_func.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# The scan flip-flops check SI only while SE is high, so the layout leaves
# scan_en free, and the shift paths from QN to SI get their hold repair in
# the same pass as the functional paths.
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en constant in every mode, at 0 in functional mode and
# at 1 in shift, so no path from it is timed there. Its buffer tree is sized
# for slew and load alone.
set_false_path -from [get_ports scan_en]
