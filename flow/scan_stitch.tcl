# Scan chains stitched by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(HCE_SCAN_CHAINS)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

source [file join [file dirname [info script]] scan_reset.tcl]

# scan cells, in a snake over bands of the core
set band [expr { 10.0 * $dbu }]
set cells {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend cells [list $row $key $inst]
  }
}
set cells [lsort -integer -index 1 $cells]
set cells [lsort -integer -index 0 $cells]
set total [llength $cells]
if { $total < $chains } {
  utl::error FLW 721 "Only $total scan cells for $chains chains."
}

set first_stages [reset_first_stages]

# balanced chains, each a run of the snake
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set end [expr { (($chain + 1) * $total) / $chains }]
  set members {}
  foreach entry [lrange $cells $start [expr { $end - 1 }]] {
    lappend members [lindex $entry 2]
  }
  set start $end

  # A chain must not end on the reset synchronizer's first stage.
  set last [lindex $members end]
  if { [lsearch -exact $first_stages $last] >= 0 } {
    set members [linsert [lrange $members 0 end-1] end-1 $last]
  }

  # scan_in feeds the first cell, through its port buffer if there is one
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$input_net getITerms]
  if { [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] ne "BLOCK" } {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set input_net [$iterm getNet]
      }
    }
  }
  set previous $input_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
  }

  # The port's driver, a buffer or the tie that held it low, now takes the
  # last cell's output. Synthesis may share that tie with other constant
  # loads, so the port gets a net and a buffer of its own and the tie stays
  # for the rest.
  lassign $::env(HCE_PORT_BUFFER) buffer_name buffer_in buffer_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$port getNet]
  set driver_inst [[driver_of $output_net] getInst]
  if { [string match TIE* [[$driver_inst getMaster] getName]] } {
    # The tie's net keeps the port's name, which a netlist would read as the
    # port, so it is renamed before the port gets a net of its own.
    set tie_net $output_net
    $tie_net rename "scan_out_tie_$chain"
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set driver_inst [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$driver_inst findITerm $buffer_out] connect $port_net
    set driver_input [$driver_inst findITerm $buffer_in]
  } else {
    set driver_input [$driver_inst findITerm $buffer_in]
    set tie_net [$driver_input getNet]
    if { $tie_net ne "NULL" } {
      $driver_input disconnect
    }
  }
  $driver_input connect $previous
  lassign [$last getLocation] x y
  $driver_inst setLocation $x $y
  $driver_inst setPlacementStatus PLACED

  # drop the tie once nothing else hangs on it
  if { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
       && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain has [llength $members] cells"
}
global_connect
puts "scan: $total cells in $chains chains"
