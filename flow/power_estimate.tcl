# Power of each instance at an intermediate stage, before any sign-off, in
# the format of the sign-off's instances.tsv
#
# HCE_ESTIMATE_DB names the stage database (its SDC beside it) and
# HCE_ESTIMATE_TSV the table to write. Data inputs toggle at 0.1 per cycle.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(HCE_ESTIMATE_DB)
read_db $database
read_sdc [file rootname $database].sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if { [grt::have_routes] } {
  set parasitics "global routing"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement"
  estimate_parasitics -placement
}

# The flow's own corner set has no typical corner, so the Makefile adds one.
# Without it the slow corner stands in, which overstates leakage.
set corners [sta::corners]
set corner_names {}
foreach corner $corners {
  lappend corner_names [$corner name]
}
if { "typical" in $corner_names } {
  set corner_name typical
} else {
  set corner_name slow
  puts "power_estimate: no typical corner in ($corner_names), the slow corner is used instead"
}
set scene [sta::find_scene $corner_name]

# activity
# The -input setting leaves the clock ports out, so the clock toggles at its
# own rate.
set_power_activity -input -activity 0.1 -duty 0.5

# table
set table [open $::env(HCE_ESTIMATE_TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  incr count
  set total [expr { $total + [lindex $power 3] }]
}
close $table

puts [format "power_estimate: %d instances, %.3f mW at the %s corner, parasitics from %s, from %s" \
  $count [expr { $total * 1e3 }] $corner_name $parasitics [file tail $database]]
