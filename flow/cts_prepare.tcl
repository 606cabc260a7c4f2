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

# The platform estimates clock wires at the signal average, nearly three times
# the resistance of M5, where the tree is routed.
set_wire_rc -clock -layer M5
