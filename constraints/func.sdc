# ==============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The functional core period in ps is set by the flow and by each sign-off
# configuration: 1250 for the 800 MHz revisions, 1111 for the 900 MHz grade.
set core_period $::env(CORE_PERIOD)

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional mode
set_case_analysis 0 [get_ports scan_mode]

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

set release_inputs  [get_ports {rel0_ready rel1_ready rel2_ready rel3_ready}]
set release_outputs [get_ports {rel*_valid rel*_data[*]}]
set_input_delay  {*}$core -max 625 $release_inputs
set_input_delay  {*}$core -min 0   $release_inputs
set_output_delay {*}$core -max 625 $release_outputs
set_output_delay {*}$core -min 0   $release_outputs

set drop_outputs [get_ports {drop_valid drop_pointer[*]}]
set_output_delay {*}$core -max 560 $drop_outputs
set_output_delay {*}$core -min 0   $drop_outputs

# Scan ports carry no functional data, but the first and last flops of each
# chain still have checks against them. Chain 15 is on the ring clock.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core -max 500 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The reset pins get an arrival at their own clock edge, which OpenSTA needs
# before the bounds below apply to them.
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$ring [get_ports ring_rst_n]

# The core reset pin is sampled by a two-flop synchronizer on clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# The ring reset pin is sampled by a two-flop synchronizer on ring_clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports ring_rst_n]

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
