# Top placement repair

load_stage gplace
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement
check_supply_connections 1

estimate_parasitics -placement
report_stage_timing place
save_stage place
