# ==============================================================================
# reasm_shift.sdc
# Scan shift mode constraints of the reassembly block
# ==============================================================================
# Times in ps, capacitances in fF. Both clocks come from the tester at 100 MHz.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 22.0  [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold  8.0   [get_clocks reg_clk]

# The clock tree's transition limit is derived in the specification's clock
# section from the kit's tables and the tree, and binds at the slow corner
set_max_transition -clock_path 75.0 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical timing view only
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# Scan flip-flops take their scan inputs, and the reset pins drive the logic
# directly past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both reset pins inactive while it shifts. With scan_mode
# high they bypass their synchronizers and would otherwise reach the
# reg_clk flip-flops as paths of the core clock.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set scan_inputs  [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_in[%d]} $chain}]
set core_in      [get_ports [concat {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_mode} $scan_inputs]]
set core_out     [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[0]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $register_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

set_load 4.0 $core_out
set_load 4.0 $register_out

# ------------------------------------------------------------------------------
# Port budgets, 30% of the shift period from the tester
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Pins of the core clock domain
set_input_delay  {*}$core_clock -max 3000.0 $core_in
set_input_delay  {*}$core_clock -min 0.0    $core_in
set_output_delay {*}$core_clock -max 3000.0 $core_out
set_output_delay {*}$core_clock -min 0.0    $core_out

# Register port, and scan chain 0, which starts with its flip-flops
set_input_delay  {*}$register_clock -max 3000.0 $register_in
set_input_delay  {*}$register_clock -min 0.0    $register_in
set_output_delay {*}$register_clock -max 3000.0 $register_out
set_output_delay {*}$register_clock -min 0.0    $register_out

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------
# The trees of the two clocks are not balanced against each other, and the
# functional crossings only hold their words while scan_en is low. One core
# period of 740.7 ps bounds them here as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 740.7
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 740.7

# Hold does not apply where a functional crossing is captured: every word
# and level crosses into a two-flop synchronizer, whose first stage is a
# plain flip-flop in no chain. The exception names those data pins alone, so
# chain 0's hop from its lockup latch (reg_clk) to the first clk flip-flop
# keeps its hold check.
set synchronizer_inputs [get_pins {*.meta$_DFF_P_/D}]
set_false_path -hold -from [get_clocks clk]     -to $synchronizer_inputs
set_false_path -hold -from [get_clocks reg_clk] -to $synchronizer_inputs
