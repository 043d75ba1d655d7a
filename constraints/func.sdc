# Fosston-VCS functional mode (ps, fF)
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fab -period 1600 [get_ports clk_fab]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 48 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins held in functional mode: the scan multiplexers select D and the reset
# synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_en]
# Test pins held in functional mode, as above
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation: 5% on cells and nets, 10% on the macros, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Status link, clk_fab
set fab_outside [at_mean_arrival clk_fab]
set status_inputs [get_ports {stat_valid stat_sof stat_eof stat_data[*]}]
set_input_delay {*}$fab_outside -max 720 $status_inputs
set_input_delay {*}$fab_outside -min 0 $status_inputs
set_output_delay {*}$fab_outside -max 640 [get_ports stat_ready]
set_output_delay {*}$fab_outside -min 0 [get_ports stat_ready]

# Credit link, clk_fab
set_input_delay {*}$fab_outside -max 800 [get_ports crd_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports crd_ready]
set_output_delay {*}$fab_outside -max 640 [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {crd_valid crd_data[*]}]

# Test ports, 30% of the period of their chain's clock
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 334 [get_ports {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core_outside -max 334 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$fab_outside -max 480 [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fab_outside -max 480 [get_ports {scan_out[0]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[0]}]

# Resets, with the 30% budget of their own clock
set_input_delay {*}$core_outside -max 334 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab_outside -max 480 [get_ports rst_fab_n]
set_input_delay {*}$fab_outside -min 0 [get_ports rst_fab_n]

# Resets are asynchronous at the pins and enter through two-flop synchronizers, so the path
# to the first stage is bounded to one period of the receiving clock, with no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# Reset synchronizer input, as above
set_false_path -hold -from [get_ports rst_core_n]
# Reset synchronizer input, as above
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_fab_n]
# Reset synchronizer input, as above
set_false_path -hold -from [get_ports rst_fab_n]

# The core and fabric clocks are asynchronous. Every crossing is a Gray pointer or a held
# word behind a synchronizer, so the bound is one core period to keep pointer bits from
# skewing by more than a cycle, and hold does not apply.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Asynchronous crossing, as above
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Asynchronous crossing, as above
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Asynchronous crossing, as above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
