# Top clock tree

load_stage place
estimate_parasitics -placement

# Price the tree on M5, where it is routed, rather than on the platform's mean wire
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the budgets again, now against the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
save_stage cts
