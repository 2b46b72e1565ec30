# ==============================================================================
# reasm_func.sdc
# Functional mode constraints of the reassembly block
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 740.7  [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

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
# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set ingress_in   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set ingress_out  [get_ports s_axis_tready]
set egress_in    [get_ports m_axis_tready]
set egress_out   [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs  [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_in[%d]} $chain}]
set core_in      [get_ports [concat scan_en scan_mode $scan_inputs]]
set reset_in     [get_ports {rst_n reg_rst_n}]
set core_out     [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ingress_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $egress_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $register_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

set_load 1.5 $ingress_out
set_load 4.0 $egress_out
set_load 4.0 $register_out
set_load 4.0 $core_out

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ingress stream, from the abutting classifier
set_input_delay  {*}$core_clock -max 300.0 $ingress_in
set_input_delay  {*}$core_clock -min 0.0   $ingress_in
set_output_delay {*}$core_clock -max 300.0 $ingress_out
set_output_delay {*}$core_clock -min 0.0   $ingress_out

# Egress stream, to the inspection engine across the die
set_input_delay  {*}$core_clock -max 370.0 $egress_in
set_input_delay  {*}$core_clock -min 0.0   $egress_in
set_output_delay {*}$core_clock -max 370.0 $egress_out
set_output_delay {*}$core_clock -min 0.0   $egress_out

# Register port, and scan chain 0, which starts with its flip-flops
set_input_delay  {*}$register_clock -max 2500.0 $register_in
set_input_delay  {*}$register_clock -min 0.0    $register_in
set_output_delay {*}$register_clock -max 2500.0 $register_out
set_output_delay {*}$register_clock -min 0.0    $register_out

# Test pins
set_input_delay  {*}$core_clock -max 300.0 $core_in
set_input_delay  {*}$core_clock -min 0.0   $core_in
set_output_delay {*}$core_clock -max 300.0 $core_out
set_output_delay {*}$core_clock -min 0.0   $core_out

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------
# Both resets are asserted asynchronously and reach the logic only through
# their synchronizers, and the scan-mode bypass after each synchronizer
# passes the pin only while scan_mode is high. One core period bounds every
# path from the pins.
set_max_delay -ignore_clock_latency -from $reset_in 740.7

# Hold does not apply to the asynchronous reset pins
set_false_path -hold -from $reset_in

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------
# Register requests and acknowledges cross through two-flop synchronizers, and
# the address, data and read words they qualify are held stable meanwhile. One
# core period bounds every crossing path, so a held word settles before the
# synchronized level that qualifies it, which takes two receiving clock edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 740.7
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 740.7

# Hold does not apply between the two unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
