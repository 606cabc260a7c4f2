# Clock tree: SRAM clocks onto the register tree, scan order, timing repair

set block [ord::get_db_block]

# Leaves of the register tree: nets behind the tree's buffers that reach
# flip-flops or clock gates, with no gate and an even count of inverters on
# the way. Their sinks are the places where an SRAM may join.
set leaves {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while { [llength $nets] > 0 } {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] eq "BLOCK" } {
        continue
      }
      if { [$master isSequential] || [string match ICG* [$master getName]] } {
        lappend sinks $inst
        continue
      }
      set inverting [string match INV* [$master getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] [expr { $inverted ^ $inverting }]]
        }
      }
    }
    if { [llength $sinks] > 0 && !$inverted && [llength [$net getBTerms]] == 0 } {
      lappend leaves [list $net $sinks]
    }
  }
  set nets $next
}

# Each SRAM gets a clock buffer beside its pin, on the leaf with the nearest
# sink. That sink is mostly a clock gate of its own wrapper, so the SRAM is
# clocked a little ahead of the wrapper's registers, which the 50 ps hold of
# its inputs wants anyway. The buffer keeps the long wire up the macro edge
# off the leaf, which would else slow every register on it.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(HCE_SRAM_CLOCK_BUFFER)]
set index 0
foreach iterm $::hce_sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk behind %s on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] \
    [$buffer getName] [$best getName] [expr { $best_distance / double($dbu) }]]
  incr index
}
global_connect
detailed_placement

# scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(HCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold
repair_timing_helper -setup

# The HB delay cells, barred with the other weak cells, give a macro input
# its 50 ps of hold with fewer cells than buffers do, so hold repair may use them.
unset_dont_use $::env(HCE_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
