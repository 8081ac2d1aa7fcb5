# ==============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The bounds of the crossings are one functional core period in ps, set by
# the flow and by each sign-off configuration.
set core_period $::env(CORE_PERIOD)

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop shifts from its scan input. The value is set on the scan flops'
# SE pins rather than on scan_en, because a constant test enable makes the
# kit's ICG model drop its rising clock arc, and OpenSTA would then clock
# none of the registers behind a clock gate. Scan flops are the edge-triggered
# registers with an SE pin. A synthesized netlist has none, but once a chain
# is stitched to scan_in[0] a netlist without them cannot be timed in shift.
set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
set chain_start  [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
} elseif {[llength $chain_start]} {
  error "Scan chains are stitched but no register has a scan enable pin"
}
# The tester drives the reset pins straight into both domains
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so their derate is doubled.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set descriptor_inputs [get_ports {desc_valid desc_data[*] time_now[*]}]
set_input_delay  {*}$core -max 500 $descriptor_inputs
set_input_delay  {*}$core -min 0   $descriptor_inputs
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

# In shift mode the release and drop ports keep the tester's 0.5 ns window
# of the descriptor ports, not their functional budgets. The scan reset
# bypass reaches rel*_valid and drop_valid combinationally from rst_n.
set release_inputs  [get_ports {rel0_ready rel1_ready rel2_ready rel3_ready}]
set release_outputs [get_ports {rel*_valid rel*_data[*]}]
set_input_delay  {*}$core -max 500 $release_inputs
set_input_delay  {*}$core -min 0   $release_inputs
set_output_delay {*}$core -max 500 $release_outputs
set_output_delay {*}$core -min 0   $release_outputs

set drop_outputs [get_ports {drop_valid drop_pointer[*]}]
set_output_delay {*}$core -max 500 $drop_outputs
set_output_delay {*}$core -min 0   $drop_outputs

# The tester launches scan data 2 ns after the clock edge and samples it
# 2 ns before the next one. Chain 15 is on the ring clock.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core -max 2000 $scan_inputs
set_input_delay  {*}$core -min 0    $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0    $scan_outputs

# The scan enable is driven by the tester like a scan input, and is timed
# at the test enable pin of each clock gate.
set_input_delay  {*}$core -max 2000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
# The ring outputs are budgeted like the core ones, because in shift mode
# the ring reset reaches them through the bypass.
set_output_delay {*}$ring -max 500  [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With scan_mode high the synchronizers are bypassed, and the tester drives
# both reset pins in step with the shift clocks, so they are timed as clocked
# inputs with the tester's window and keep their hold checks.
set_input_delay  {*}$core -max 500 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
set_input_delay  {*}$ring -max 500 [get_ports ring_rst_n]
set_input_delay  {*}$ring -min 0   [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Core to ring crossings go through two-flop synchronizers or carry data
# held stable until acknowledged, so they are bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data and synchronizer inputs have no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core crossings are bounded the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data and synchronizer inputs have no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
