# Clock arrivals that the hand-off constraints count from, on the final layout,
# one corner and one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The block's own constraints of the mode give the drivers, loads, derates and
# case analysis that the arrivals are measured under. Their port budgets are
# read here before the tree is marked built, so they count from the ideal
# clock and change nothing that is measured below.
read_sdc $::env(HCE_BLOCK_SDC)
read_spef $::env(HCE_SPEF)
set_propagated_clock [all_clocks]

proc arrival { pin side } {
  set value [get_property $pin arrival_${side}_rise]
  if { ![string is double -strict $value] || $value < 0 || $value > $::period } {
    error "no rising clock arrival within the period at [get_full_name $pin]: $value"
  }
  return $value
}

# Rising-edge registers, without the SRAMs and clock gates, as the tree's sinks:
# the arrival midway between early and late at each
set clock [get_clocks $::env(HCE_CLOCK)]
set period [get_property $clock period]
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [[[$block findInst [get_full_name $cell]] getMaster] isBlock] || [get_property $cell is_clock_gate] } {
    continue
  }
  set early [arrival $pin min]
  set late [arrival $pin max]
  lappend sinks [list [get_full_name $pin] $early $late [expr { ($early + $late) / 2.0 }]]
}
if { [llength $sinks] == 0 } {
  error "no rising-edge register of [get_full_name $clock] found"
}
set count [llength $sinks]
set mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]] / $count }]
set mean_early [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count }]
set mean_late [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count }]

# The block's constraints count each port budget from one reference register
# and take its derated arrival: the late one for -max and the early one for
# -min. The sign-off chooses that register at each corner, and two choices made
# on different extractions need not agree, so its choice is taken here.
set reference_file [open $::env(HCE_REFERENCE_FILE)]
set reference [string trim [read $reference_file]]
close $reference_file
set found [lsearch -exact -index 0 $sinks $reference]
if { $found < 0 } {
  error "the sign-off's reference register $reference is no rising-edge register of the clock"
}
lassign [lindex $sinks $found] reference reference_early reference_late

# The reset's bound ignores the clock's latency in the block. A view's arc from
# rst_n to the clock carries the tree's early insertion from the clock pin to
# the synchronizer, which the top must take off the bound again. The insertion
# is counted from the clock port's first loads, since the top drives the pin
# itself and the view has no driver on it.
# The registers whose data pins the reset's timed paths reach, one path to
# each, under the mode's case analysis
set register_clock [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
set reset_clocks {}
foreach path [find_timing_paths -from [get_ports $::env(HCE_RESET)] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if { ![dict exists $register_clock $cell] } {
    error "the reset's path ends at [get_full_name [get_property $path endpoint]], which is no register's"
  }
  lappend reset_clocks [dict get $register_clock $cell]
}
if { [llength $reset_clocks] == 0 } {
  error "no timed path from the port $::env(HCE_RESET)"
}
set port_loads {}
foreach iterm [[[$block findBTerm $::env(HCE_CLOCK)] getNet] getITerms] {
  lappend port_loads [get_pins [$iterm getName]]
}
if { [llength $port_loads] == 0 } {
  error "the clock port $::env(HCE_CLOCK) drives nothing"
}
set port_arrival [tcl::mathfunc::min {*}[lmap pin $port_loads { arrival $pin min }]]
set reset_insertion 0.0
set reset_register ""
foreach clock_pin $reset_clocks {
  set insertion [expr { [arrival $clock_pin min] - $port_arrival }]
  if { $reset_register eq "" || $insertion > $reset_insertion } {
    set reset_insertion $insertion
    set reset_register [get_full_name $clock_pin]
  }
}

set corner [lindex $::env(CORNERS) 0]
set sorted [lsort -real [lmap sink $sinks { lindex $sink 3 }]]
set report [open $::env(HCE_ARRIVAL_REPORT) w]
puts $report "corner $corner"
puts $report "mode $::env(HCE_MODE)"
puts $report "clock [get_full_name $clock]"
puts $report "registers $count"
puts $report [format "mean_ps %.3f" $mean]
puts $report [format "mean_early_ps %.3f" $mean_early]
puts $report [format "mean_late_ps %.3f" $mean_late]
puts $report [format "earliest_ps %.3f" [lindex $sorted 0]]
puts $report [format "latest_ps %.3f" [lindex $sorted end]]
puts $report "reference $reference"
puts $report [format "reference_early_ps %.3f" $reference_early]
puts $report [format "reference_late_ps %.3f" $reference_late]
puts $report "reset_register $reset_register"
puts $report [format "reset_insertion_ps %.3f" $reset_insertion]
close $report
puts [format "clock arrival: %s %s, %d registers, mean %.3f ps, reference %s early %.3f late %.3f ps, reset insertion %.3f ps at %s" \
  $::env(HCE_MODE) $corner $count $mean $reference $reference_early $reference_late $reset_insertion $reset_register]
