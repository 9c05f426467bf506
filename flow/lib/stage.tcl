# Layout stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {kit pins scan checks} { source $flow_dir/lib/$part.tcl }
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/$::env(LEVEL)/$::env(STAGE).tcl
