# Clock tree: SRAM clock pins off the clock net, clock gates sized, clock wires on M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins leave the net
# here and join the register tree after it is built (cts_finish.tcl).
set block [ord::get_db_block]
set ::hce_sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::hce_sram_clocks $iterm
  $iterm disconnect
}
puts "clock: [llength $::hce_sram_clocks] SRAM clock pins taken off the clock net"

# The clock port drives one buffer of the tree's root cell, fixed next to the
# pin, and the tree is built from its output. Left to itself the tree builder
# put its root buffer up to 92 um inland, so the pin drove that wire and the
# hand-off views read its load in the clock pin's arc.
set root_cell [lindex $::env(CTS_ARGS) [expr { [lsearch -exact $::env(CTS_ARGS) -root_buf] + 1 }]]
set clock_port [lindex [get_property [get_clocks clk] sources] 0]
set clock_bterm [$block findBTerm [get_full_name $clock_port]]
set clock_net [$clock_bterm getNet]
set port_net [odb::dbNet_create $block "[$clock_net getName]_pin"]
$port_net setSigType CLOCK
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] "[$clock_net getName]_pin_buffer"]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $port_net
set pin_box [$clock_bterm getBBox]
set core [$block getCoreArea]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set width [[$pin_buffer getMaster] getWidth]
set height [[$pin_buffer getMaster] getHeight]
$pin_buffer setLocation \
  [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }] \
  [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
$pin_buffer setPlacementStatus PLACED

# Synthesis leaves every clock gate at the smallest size, and the repairs may
# not resize them. A gate whose registers need a tree of their own drives
# that tree's long first wire, where the smallest gate took 80 ps with a slew
# of 150 ps, so these gates get a stronger cell.
set gate_master [[ord::get_db] findMaster $::env(HCE_CLOCK_GATE_CELL)]
set gate_count 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks [expr { [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 }]
  if { $sinks > $::env(HCE_CLOCK_GATE_FANOUT) } {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "clock: $gate_count clock gates with over $::env(HCE_CLOCK_GATE_FANOUT) registers changed to $::env(HCE_CLOCK_GATE_CELL)"

# A gate whose registers spread wider than HCE_GATE_REACH (um, the longer side
# of their box) drives them through a subtree of its own, and in release 1.1
# these branches held the latest registers: the drain buffers' input gates
# reach over 100 um of the macro row, and their registers came 80 ps after
# the mean at the slow corner. Such a gate's registers are cut in halves along
# the longer side of their box until each part fits, with no part under
# HCE_GATE_LEAST registers, and each part gets a copy of the gate on the same
# clock, enable and test enable, placed among its registers.
proc gate_parts { sinks reach least } {
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { max($width, $height) <= $reach || [llength $sinks] < 2 * $least } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [gate_parts [lrange $sorted 0 [expr { $half - 1 }]] $reach $least] \
    [gate_parts [lrange $sorted $half end] $reach $least]]
}

proc place_among { inst sinks } {
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $inst setPlacementStatus PLACED
}

set reach [expr { $::env(HCE_GATE_REACH) * [$block getDbUnitsPerMicron] }]
set copies 0
set split 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  set parts [gate_parts $sinks $reach $::env(HCE_GATE_LEAST)]
  place_among $inst [lindex $parts 0]
  if { [llength $parts] == 1 } {
    continue
  }
  incr split
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[[$output getNet] getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_among $copy $part
    incr copies
  }
}
global_connect
detailed_placement
$pin_buffer setPlacementStatus FIRM
set_dont_touch [get_cells [$pin_buffer getName]]
lassign [$pin_buffer getLocation] buffer_x buffer_y
set dbu [$block getDbUnitsPerMicron]
puts [format "clock: %s (%s) at %.2f %.2f um, %.2f um from the pin" [$pin_buffer getName] $root_cell \
  [expr { $buffer_x / double($dbu) }] [expr { $buffer_y / double($dbu) }] \
  [expr { (abs($buffer_x + $width / 2 - $pin_x) + abs($buffer_y + $height / 2 - $pin_y)) / double($dbu) }]]
puts "clock: $split clock gates split into $copies more parts, none wider than $::env(HCE_GATE_REACH) um"

# The platform estimates clock wires at the signal average, nearly three times
# the resistance of M5, where the tree is routed.
set_wire_rc -clock -layer M5
