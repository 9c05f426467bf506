# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports
puts "synthesis: $top into $netlist"

# Read the kit's slow corner first, because the first library sets the units
foreach lib [setting LIB_FILES] { read_liberty $lib }
foreach lib [setting MACRO_LIB_FILES] { read_liberty $lib }
foreach lef [setting LEF_FILES] { read_lef $lef }
set_dont_use [setting DONT_USE_CELLS]

# Read the sources, with the lower levels as black boxes
set options [list -top $top]
foreach folder [setting SYNTH_INCLUDES] { lappend options -include $folder }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}[setting SYNTH_FILES]

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach reset [setting SYNTH_RESETS] { set_reset_inputs $reset }
set_thread_count [setting SYNTH_THREADS 8]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

# Report and write
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_check_types -max_fanout -violators > $reports/synth_fanout.txt
write_register_record $reports/synth_registers.txt
write_netlist $netlist
puts "synthesis: done"
