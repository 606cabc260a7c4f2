# Scan chains ordered by clock leaf

# Neighbours in a chain stitched by location often hang on different leaves
# of the tree, mostly behind different clock gates, and every such hop needs
# hold cells. Each chain keeps its cells and its first cell. Its cells stay
# together by leaf, and the leaf runs go from the latest clock arrival to the
# earliest, so that a hop between leaves captures no later than it launches.
#
# A chain's last cell starts the path to its scan_out port, and the port
# budgets count from the mean clock arrival at the registers. A last cell
# whose clock arrives further than HCE_SCAN_END_WINDOW (ps) from the mean
# hands its place to the chain's cell within HCE_SCAN_END_REACH (um) of the
# port's buffer whose arrival comes nearest to the mean. Arrivals are taken
# on the parasitics that ::hce_parasitics names, global routes in the flow.

set block [ord::get_db_block]
set end_window $::env(HCE_SCAN_END_WINDOW)

# the net that drives a pin, back through buffers and pairs of inverters
proc scan_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^BUF} $name] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# predecessor of each scan cell: the scan cell or port that drives its SI
set cells {}
set after {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lappend cells $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  dict set after [$source getId] $inst
}

# the load on a net that leads to a port through buffers
proc port_load { net port } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set load_net $net
    for { set depth 0 } { $depth < 16 } { incr depth } {
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        break
      }
      set load_net [[$inst findITerm Y] getNet]
      if { $load_net eq "NULL" } {
        break
      }
      foreach bterm [$load_net getBTerms] {
        if { $bterm eq $port } {
          return $iterm
        }
      }
      set next ""
      foreach load [$load_net getITerms] {
        if { [$load isInputSignal] } {
          set next [$load getInst]
        }
      }
      if { $next eq "" || [llength [$load_net getITerms]] != 2 } {
        break
      }
      set inst $next
    }
  }
  return NULL
}

source [file join [file dirname [info script]] scan_reset.tcl]
set first_stages [reset_first_stages]
set dbu [$block getDbUnitsPerMicron]
set end_reach [expr { $::env(HCE_SCAN_END_REACH) * $dbu }]
estimate_parasitics $::hce_parasitics
set clock_arrival {}
foreach inst $cells {
  set value [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  if { ![string is double -strict $value] } {
    utl::error FLW 752 "No clock arrival at [$inst getName]/CLK."
  }
  dict set clock_arrival $inst $value
}
set mean_arrival [expr { [tcl::mathop::+ {*}[dict values $clock_arrival]] / double([dict size $clock_arrival]) }]
puts [format "scan: mean clock arrival %.1f ps over %d scan cells, end window %s ps" \
  $mean_arrival [dict size $clock_arrival] $end_window]

set moved 0
for { set chain 0 } { $chain < $::env(HCE_SCAN_CHAINS) } { incr chain } {
  set head [scan_source [[$block findBTerm "scan_in\[$chain\]"] getNet]]

  # the chain as stitched
  set members {}
  set net $head
  while { [dict exists $after [$net getId]] } {
    set inst [dict get $after [$net getId]]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail_net $net

  # the end near the mean clock arrival
  set port_input NULL
  set last [lindex $members end]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_input [port_load $tail_net $port]
  if { $port_input eq "NULL" } {
    utl::error FLW 753 "Scan chain $chain: no buffer path from its last cell to its port."
  }
  lassign [[$port_input getInst] getLocation] port_x port_y
  set best $last
  set best_error [expr { abs([dict get $clock_arrival $last] - $mean_arrival) }]
  set last_error $best_error
  if { $last_error > $end_window } {
    foreach inst [lrange $members 1 end-1] {
      lassign [$inst getLocation] x y
      if { abs($x - $port_x) + abs($y - $port_y) > $end_reach || [lsearch -exact $first_stages $inst] >= 0 } {
        continue
      }
      set error [expr { abs([dict get $clock_arrival $inst] - $mean_arrival) }]
      if { $error < $best_error } {
        set best $inst
        set best_error $error
      }
    }
  }
  if { $best ne $last } {
    set members [concat [lsearch -all -inline -not -exact $members $best] [list $best]]
  }
  puts [format "scan: chain %d ends on %s at %+.1f ps from the mean (the stitched end %s at %+.1f ps)" \
    $chain [$best getName] [expr { [dict get $clock_arrival $best] - $mean_arrival }] \
    [$last getName] [expr { [dict get $clock_arrival $last] - $mean_arrival }]]

  # Leaf runs sort by their mean clock arrival, latest first, and cells keep
  # their order within a run. The run of the chain's first cell stays first, so
  # that the scan_in port drives the same register. The last cell stays last:
  # the stitched one, which is not the reset synchronizer's first stage, or the
  # one chosen above, which is not either.
  set last [lindex $members end]
  set runs {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend runs [[[$inst findITerm CLK] getNet] getId] $inst
  }
  set first_leaf [[[[lindex $members 0] findITerm CLK] getNet] getId]
  set run_order {}
  dict for {leaf insts} $runs {
    set arrivals [lmap inst $insts { dict get $clock_arrival $inst }]
    set key [expr { $leaf == $first_leaf ? 1e9 : [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
    lappend run_order [list $key $insts]
  }
  set order {}
  foreach run [lsort -real -decreasing -index 0 $run_order] {
    lappend order {*}[lindex $run 1]
  }

  set previous $head
  set hops 0
  set previous_leaf ""
  foreach inst [concat $order [list $last]] {
    set input [$inst findITerm SI]
    if { [$input getNet] ne $previous } {
      $input disconnect
      $input connect $previous
      incr moved
    }
    set leaf [[$inst findITerm CLK] getNet]
    if { $leaf ne $previous_leaf } {
      incr hops
      set previous_leaf $leaf
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # The port's buffer follows the chain's last cell: the stitched one, or the
  # one chosen above.
  if { $port_input ne "NULL" && [$port_input getNet] ne $previous } {
    $port_input disconnect
    $port_input connect $previous
    set tail_net $previous
  }
  if { $previous ne $tail_net } {
    utl::error FLW 751 "Scan chain $chain lost its last cell while it was ordered."
  }
  puts "scan: chain $chain has [llength $members] cells on $hops leaf runs"
}
puts "scan: $moved scan inputs moved to order the chains by clock leaf"
