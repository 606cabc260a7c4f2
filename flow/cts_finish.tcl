# Clock tree: SRAM clocks onto the register tree, scan order, timing repair

set block [ord::get_db_block]

# The tree builder puts a root buffer of its own on the clock port's net,
# next to the pin buffer that is its only load. The two stand side by side,
# so the builder's one goes and the port drives the pin buffer again.
set clock_net [[$block findBTerm clk] getNet]
set pin_buffer [$block findInst "[$clock_net getName]_pin_buffer"]
set port_loads [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if { $pin_buffer eq "NULL" || [llength $port_loads] != 1 } {
  error "the clock port drives [llength $port_loads] cells, and the pin buffer is [expr { $pin_buffer eq "NULL" ? "missing" : "there" }]"
}
set root [lindex $port_loads 0]
if { $root ne $pin_buffer } {
  set root_net [[$root findITerm Y] getNet]
  if { [llength [$root_net getITerms]] != 2 || [[$pin_buffer findITerm A] getNet] ne $root_net } {
    error "[$root getName] on the clock port drives more than the pin buffer"
  }
  $pin_buffer setDoNotTouch 0
  [$pin_buffer findITerm A] disconnect
  [$pin_buffer findITerm A] connect $clock_net
  $pin_buffer setDoNotTouch 1
  puts "clock: [$root getName] ([[$root getMaster] getName]) taken out between the clock port and [$pin_buffer getName]"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# Nets of the register tree: behind the tree's buffers, with no gate and an
# even count of inverters on the way. An SRAM may join any of them.
set tree_nets {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while { [llength $nets] > 0 } {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] eq "BLOCK" || [$master isSequential] || [string match ICG* [$master getName]] } {
        continue
      }
      set inverting [string match INV* [$master getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] [expr { $inverted ^ $inverting }]]
          if { !($inverted ^ $inverting) } {
            lappend tree_nets [list [$output getNet] $inst]
          }
        }
      }
    }
  }
  set nets $next
}

# Clock pins of the registers that start the early paths into an SRAM's inputs
proc sram_launch_clocks { macro } {
  set clocks {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -unconstrained] {
      set start [$path startpoint]
      set clock_pin [[$start instance] find_pin CLK]
      if { $clock_pin ne "NULL" && $clock_pin ne "" } {
        lappend clocks $clock_pin
      }
    }
  }
  return [lsort -unique $clocks]
}

# Each SRAM gets a clock buffer below the macro row, at the foot of the
# channel that its clock pin faces. The pins lie near the top of the macros,
# where the channels are full of the wrappers' registers, and a buffer put at
# the pin was legalized up to 86 um away. The buffer joins the tree net whose
# arrival brings the SRAM clock HCE_SRAM_CLOCK_LEAD ahead of the registers that
# drive its inputs, so that their 50 ps of hold is met mostly by the skew, and
# which lies within reach of the buffer.
estimate_parasitics -placement
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(HCE_SRAM_CLOCK_BUFFER)]
set lead $::env(HCE_SRAM_CLOCK_LEAD)
set buffer_delay $::env(HCE_SRAM_CLOCK_DELAY)
set reach [expr { $::env(HCE_SRAM_CLOCK_REACH) * $dbu }]
set row_bottom 1e30
foreach iterm $::hce_sram_clocks {
  set row_bottom [expr { min($row_bottom, [[[$iterm getInst] getBBox] yMin]) }]
}
proc tree_arrivals { tree_nets } {
  set arrivals {}
  foreach entry $tree_nets {
    lassign $entry net driver
    foreach output [$driver getITerms] {
      if { [$output isOutputSignal] } {
        set pin [sta::find_pin "[$driver getName]/[[$output getMTerm] getName]"]
        lappend arrivals [list $net $driver [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $arrivals
}

# The tree net within reach of a point whose arrival comes nearest to the aim.
# A net that already feeds another SRAM's buffer is passed over: with the
# smaller tree cells, three SRAM buffers on one BUFx4 leaf doubled its load,
# and the registers behind it came 28 ps later at the slow corner.
proc nearest_arrival { arrivals x y aim reach { own "" } } {
  set best ""
  set best_error 1e30
  foreach entry $arrivals {
    lassign $entry net driver arrival
    lassign [$driver getLocation] driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
      continue
    }
    set taken 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match sram_clock_buffer_* [$inst getName]] && $inst ne $own } {
        set taken 1
      }
    }
    if { $taken } {
      continue
    }
    if { abs($arrival - $aim) < $best_error } {
      set best $entry
      set best_error [expr { abs($arrival - $aim) }]
    }
  }
  if { $best eq "" } {
    error "clock: no tree net within reach of ($x, $y)"
  }
  return $best
}

set arrivals [tree_arrivals $tree_nets]
set index 0
set ::hce_sram_targets {}
foreach iterm $::hce_sram_clocks {
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1 }]
  set buffer_x [expr { $pin_x + $side * 3 * $dbu }]
  set buffer_y [expr { int($row_bottom - 2.0 * $dbu) }]

  set launch [lmap clock_pin [sram_launch_clocks $macro] { get_property $clock_pin arrival_max_rise }]
  if { [llength $launch] == 0 } {
    error "clock: no register starts a path into [$macro getName]"
  }
  set launch_mean [expr { [tcl::mathop::+ {*}$launch] / double([llength $launch]) }]
  set target [expr { $launch_mean - $lead }]

  lassign [nearest_arrival $arrivals $buffer_x $buffer_y [expr { $target - $buffer_delay }] $reach] net driver arrival
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend ::hce_sram_targets [list $macro $buffer $target $launch_mean]
  puts [format "clock: %s/clk behind %s, %d launch registers at %.1f ps, aim %.1f ps" \
    [$macro getName] [$buffer getName] [llength $launch] $launch_mean $target]
  incr index
}
global_connect
detailed_placement

# The SRAM taps, the scan chain ends and the timing repair below are judged on
# global routes. Against the placement estimate after the tree, the routed
# layout of run 25 had its SRAM clocks 39 ps earlier and the drain buffers'
# registers 17 ps later, both against the mean arrival at the slow corner
# (medians). On global routes the same figures were 6 and 1 ps.
source [file join [file dirname [info script]] layers.tcl]
global_route -congestion_iterations 30
set ::hce_parasitics -global_routing

# The buffer's long wire up the channel takes from 60 to 150 ps, and it
# shrinks less at the fast corner than the tree's cells do, so an SRAM that is
# ahead at the slow corner can still be late for hold at the fast one. Each
# round reads the worst hold slack at the SRAM's inputs and moves the tap to
# the net that brings that slack to HCE_SRAM_HOLD_AIM.
proc sram_hold_slack { macro } {
  set worst 1e30
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    set slack [get_property [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min]
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

# The macro's read data comes a fixed 218 ps after its clock at every corner,
# while the tree is nearly twice as slow at the slow corner as at the fast one.
# A tap that gives the inputs their hold at the fast corner can so leave the
# registers behind the outputs short of hold at the slow one.
proc sram_output_hold_slack { macro } {
  set worst 1e30
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path slack]]) }]
    }
  }
  return $worst
}

set hold_aim $::env(HCE_SRAM_HOLD_AIM)
set fast_share $::env(HCE_SRAM_FAST_SHARE)
set most_lead $::env(HCE_SRAM_CLOCK_MOST_LEAD)
for { set round 1 } { $round <= $::env(HCE_SRAM_CLOCK_ROUNDS) } { incr round } {
  estimate_parasitics -global_routing
  set arrivals [tree_arrivals $tree_nets]
  global_route -start_incremental
  foreach entry $::hce_sram_targets {
    lassign $entry macro buffer target launch_mean
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set tap_arrival [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
    set sram_arrival [get_property [sta::find_pin "[$macro getName]/clk"] arrival_max_rise]
    set hold [sram_hold_slack $macro]
    set output_hold [sram_output_hold_slack $macro]

    # The move that brings the inputs to the aim, or, where the outputs can't
    # spare it, the one that leaves both sides the same slack
    set shift [expr { ($hold - $hold_aim) / $fast_share }]
    if { $output_hold + $shift < $hold_aim } {
      set shift [expr { ($hold - $output_hold) / (1.0 + $fast_share) }]
    }
    set aim [expr { max($sram_arrival + $shift, $launch_mean - $most_lead) }]
    lassign [$buffer getLocation] x y
    lassign [nearest_arrival $arrivals $x $y [expr { $aim - ($sram_arrival - $tap_arrival) }] $reach $buffer] \
      net driver arrival
    puts [format "clock: round %d, %s/clk at %.1f ps, hold %.1f ps, output hold %.1f ps, aim %.1f ps, tap %s moves to %s (%.1f ps)" \
      $round [$macro getName] $sram_arrival $hold $output_hold $aim [$tap getName] [$net getName] $arrival]
    if { $net ne $tap && abs($aim - $sram_arrival) > 5.0 } {
      $input disconnect
      $input connect $net
    }
  }
  global_route -end_incremental
}

# The tree cell that drives an SRAM's tap now also drives the buffer and its
# wire to the foot of the channel, so it is made one size stronger.
set stronger { BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R }
global_route -start_incremental
foreach entry $::hce_sram_targets {
  set buffer [lindex $entry 1]
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [dict exists $stronger $master] } {
      $driver swapMaster [$db findMaster [dict get $stronger $master]]
      puts "clock: [$driver getName] drives [$buffer getName], $master changed to [dict get $stronger $master]"
    }
  }
}
global_route -end_incremental

# scan chains by clock leaf
global_route -start_incremental
source [file join [file dirname [info script]] scan_restitch.tcl]
global_route -end_incremental

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(HCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach entry $::hce_sram_targets {
  lassign $entry macro buffer target launch_mean
  puts [format "clock: %s/clk arrives at %.1f ps, launch registers %.1f ps, hold %.1f ps, output hold %.1f ps" \
    [$macro getName] [get_property [sta::find_pin "[$macro getName]/clk"] arrival_max_rise] $launch_mean \
    [sram_hold_slack $macro] [sram_output_hold_slack $macro]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold
repair_timing_helper -setup

# The HB delay cells, barred with the other weak cells, give a macro input
# its 50 ps of hold with fewer cells than buffers do, so hold repair may use
# them, and RVT buffers alone.
source [file join [file dirname [info script]] hold_repair.tcl]
hold_repair $::env(HOLD_SLACK_MARGIN)

# Setup repair pads hold on its own too, with any buffer, so every hold cell
# is made RVT and kept so.
set swapped [keep_hold_cells]
puts "clock: $swapped hold cells changed to RVT"

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Clock pin load and the tree's root, on global routes
set clock_net [[$block findBTerm clk] getNet]
sta::redirect_string_begin
report_net -digits 2 [$clock_net getName]
set net_report [sta::redirect_string_end]
if { ![regexp {Total capacitance: ([0-9.]+)} $net_report -> pin_load] } {
  error "no capacitance in the report of the clock net: $net_report"
}
set loads [lmap iterm [$clock_net getITerms] { $iterm getInst }]
if { [llength $loads] != 1 } {
  error "the clock port drives [llength $loads] cells, not the one pin buffer"
}
set pin_buffer [lindex $loads 0]
set dbu [$block getDbUnitsPerMicron]
lassign [$pin_buffer getLocation] pin_x pin_y
foreach iterm [[[$pin_buffer findITerm Y] getNet] getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set root [$iterm getInst]
  lassign [$root getLocation] root_x root_y
  puts [format "clock: pin load %s fF, %s at %.2f %.2f um drives %s (%s) at %.2f %.2f um, %.1f um away" \
    $pin_load [$pin_buffer getName] [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }] \
    [$root getName] [[$root getMaster] getName] [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }] \
    [expr { (abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu) }]]
}

# Early insertion from the pin buffer to the reset synchronizer, which the
# hand-off constraints take off the reset's bound
set port_arrival [get_property [get_pins [$pin_buffer getName]/A] arrival_min_rise]
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  set clock_pin [[[get_property $path endpoint] instance] find_pin CLK]
  if { $clock_pin ne "NULL" && $clock_pin ne "" } {
    puts [format "clock: reset register %s, early insertion %.1f ps" [get_full_name $clock_pin] \
      [expr { [get_property $clock_pin arrival_min_rise] - $port_arrival }]]
  }
}
