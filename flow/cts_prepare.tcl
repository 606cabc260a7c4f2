# Clock tree: SRAM clock pins off the clock net, clock wires on M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins leave the net
# here and join the register tree after it is built (cts_finish.tcl).
set ::hce_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::hce_sram_clocks $iterm
  $iterm disconnect
}
puts "clock: [llength $::hce_sram_clocks] SRAM clock pins taken off the clock net"

# The platform estimates clock wires at the signal average, nearly three times
# the resistance of M5, where the tree is routed.
set_wire_rc -clock -layer M5
