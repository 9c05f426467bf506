# Top functional mode, 1,200 MHz grade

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

# The delay-buffer SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Hold scan_en low, so that every scan flip-flop takes its D input and every clock gate follows its enable as in operation.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports sym_out_*]
set_load 10 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* scan_out*}]
set_max_fanout 24 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Equalizer symbols in, demapper symbols out
# 355 ps, the specification's figure for an adjacent block.
set symbol_budget 355
set_input_delay {*}$outside -max $symbol_budget [get_ports sym_in_*]
set_input_delay {*}$outside -min 0 [get_ports sym_in_*]
set_output_delay {*}$outside -max $symbol_budget [get_ports sym_out_*]
set_output_delay {*}$outside -min 0 [get_ports sym_out_*]

# Configuration packet port
# 490 ps, the specification's figure for a far source.
set config_budget 490
set config_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$outside -max $config_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $config_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Scan chain ends
# 85 ps = 0.1 of the period: the chain ends carry no data in operation, and those of the north tiles cross the spine.
set scan_func_budget 85
set_input_delay {*}$outside -max $scan_func_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_func_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous reset
# 833 ps = one period: enough for the pin-to-synchronizer wire, short enough to keep the first stage by the pin.
set reset_bound 833
set_input_delay 0 -clock clk [get_ports rst_n]

# Bound rst_n as a wire only, because it is asynchronous and enters nothing but the two-stage synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound

# Skip hold on rst_n, because the synchronizer samples it at any time and its first stage may go metastable.
set_false_path -hold -from [get_ports rst_n]
