# Scan chains ordered by clock leaf

# Neighbours in a chain stitched by location often hang on different leaves
# of the tree, mostly behind different clock gates, and every such hop needs
# hold cells. Each chain keeps its cells and its ends, and its cells are put
# in order of their leaf, so that the chain changes leaf as seldom as it can.

set block [ord::get_db_block]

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

  # Cells sort by the position in the chain of their leaf's first cell, and
  # keep their order within a leaf. The last cell stays last, since it may
  # not be the reset synchronizer's first stage.
  set last [lindex $members end]
  set order {}
  set first_seen {}
  set index 0
  foreach inst [lrange $members 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getId]
    if { ![dict exists $first_seen $leaf] } {
      dict set first_seen $leaf $index
    }
    lappend order [list [dict get $first_seen $leaf] $index $inst]
    incr index
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

  set previous $head
  set hops 0
  set previous_leaf ""
  foreach entry [concat $order [list [list 0 0 $last]]] {
    set inst [lindex $entry 2]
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

  # the port's buffer now follows the chain's last cell, which is unchanged
  if { $previous ne $tail_net } {
    utl::error FLW 751 "Scan chain $chain lost its last cell while it was ordered."
  }
  puts "scan: chain $chain has [llength $members] cells on $hops leaf runs"
}
puts "scan: $moved scan inputs moved to order the chains by clock leaf"
