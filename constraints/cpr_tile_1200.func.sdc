# Tile functional mode, 1,200 MHz grade

# Clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low, so that every scan flip-flop takes its D input and every clock gate follows its enable as in operation.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {sym_out_* est_out_* nbr_*}]
set_load 10 [get_ports scan_out*]
set_max_fanout 24 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbols, configuration and reset from the spine feeders
# 375 ps = 0.45 of the period: the spine feeder register and its wire up to the tile edge.
set spine_in_budget 375
set spine_inputs [get_ports {sym_in_valid sym_in_data* cfg_* rst_n}]
set_input_delay {*}$outside -max $spine_in_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Delayed symbols from the SRAM read registers
# 375 ps = 0.45 of the period: the read register in the spine column and the wire to the tile.
set delayed_budget 375
set_input_delay {*}$outside -max $delayed_budget [get_ports sym_dly_data*]
set_input_delay {*}$outside -min 0 [get_ports sym_dly_data*]

# Unwrapped phase
# 540 ps = 0.65 of the period: the phase register sits in the spine's center channel, up to about 250 um of
# buffered wire from the farthest lane pins, so the wire takes the longer share.
set phase_budget 540
set_input_delay {*}$outside -max $phase_budget [get_ports phase_in_*]
set_input_delay {*}$outside -min 0 [get_ports phase_in_*]

# Tile estimate
# 500 ps = 0.6 of the period: the top's first unwrap step adds the step wrap to the wire before its register.
set estimate_budget 500
set_output_delay {*}$outside -max $estimate_budget [get_ports est_out_*]
set_output_delay {*}$outside -min 0 [get_ports est_out_*]

# Corrected symbols to the spine collectors
# 375 ps = 0.45 of the period: the wire to the spine collector register, mirror of the input side.
set collector_budget 375
set_output_delay {*}$outside -max $collector_budget [get_ports sym_out_*]
set_output_delay {*}$outside -min 0 [get_ports sym_out_*]

# Neighbour partial sums
# 415 ps = half the period: each tile owns one side of a register-to-register hop to its neighbor, across a
# 10 um channel, or around an end of the spine between tiles 3 and 4 and between tiles 0 and 7, where tile 0's
# previous-tile link comes from the spine's link register.
set link_budget 415
set link_inputs [get_ports {nbr_prev_coarse_in_* nbr_prev_fine_in_* nbr_next_coarse_in_* nbr_next_fine_in_*}]
set link_outputs [get_ports {nbr_prev_coarse_early_* nbr_prev_coarse_late_* nbr_prev_fine_early_* nbr_prev_fine_late_* nbr_next_coarse_late_* nbr_next_fine_late_*}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan chain ends
# 415 ps = half the period: the chain ends carry no data in operation, and the budget keeps their cells near the pins.
set scan_func_budget 415
set_input_delay {*}$outside -max $scan_func_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_func_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
