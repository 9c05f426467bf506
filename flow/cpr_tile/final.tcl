# Tile final database

load_stage $::env(FINAL_FROM) 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Save the layout ahead of extraction, which drops the router's patches
check_placement
check_supply_connections 1
save_stage final

# Time it on extracted parasitics at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew
report_stage_timing final
foreach corner {slow fast} {
    puts [format "stage: %s final %s mean register clock arrival %.1f ps" $::env(LEVEL) $corner [mean_clock_arrival clk $corner]]
}

# Report hold once more with the shift paths
free_scan_enable
foreach corner {slow fast} {
    puts [format "stage: %s final %s hold WNS with shift paths %.1f ps" $::env(LEVEL) $corner [worst_slack -min -corner $corner]]
}
