# Mean clock arrival at the registers of the final layout, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The block's own constraints give the drivers, loads, derates and case
# analysis that the budgets are measured under. Their port budgets are read
# here before the tree is marked built, so they count from the ideal clock and
# change nothing that is measured below.
read_sdc $::env(HCE_BLOCK_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# rising-edge registers, without the SRAMs and clock gates, as the tree's sinks
set clock [get_clocks $::env(HCE_CLOCK)]
set period [get_property $clock period]
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [[[$block findInst [get_full_name $cell]] getMaster] isBlock] || [get_property $cell is_clock_gate] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || $early < 0 || $late > $period } {
    error "no rising clock arrival within the period at [get_full_name $pin]: $early, $late"
  }
  lappend arrivals [expr { ($early + $late) / 2.0 }]
}
if { [llength $arrivals] == 0 } {
  error "no rising-edge register of [get_full_name $clock] found"
}

set corner [lindex $::env(CORNERS) 0]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set sorted [lsort -real $arrivals]
set report [open $::env(HCE_ARRIVAL_REPORT) w]
puts $report "corner $corner"
puts $report "clock [get_full_name $clock]"
puts $report "registers [llength $arrivals]"
puts $report [format "mean_ps %.3f" $mean]
puts $report [format "earliest_ps %.3f" [lindex $sorted 0]]
puts $report [format "latest_ps %.3f" [lindex $sorted end]]
close $report
puts [format "clock arrival: %s, %d registers, mean %.3f ps, from %.3f to %.3f ps" $corner \
  [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end]]
