# Tile placement repair

load_stage gplace
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design
hold_port_buffers

# Repair setup with ideal clocks
repair_timing -setup

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement
check_supply_connections 1

estimate_parasitics -placement
report_stage_timing place
save_stage place
