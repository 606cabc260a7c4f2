# Scan cells that a chain must not end on, for the stitching by placement and
# the ordering after the tree

# flip-flops that sample rst_n directly, through buffers and inverters at most
proc reset_first_stages { } {
  set block [ord::get_db_block]
  set stages {}
  set nets [list [[$block findBTerm rst_n] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            lappend stages $inst
          }
        } elseif { [$master getType] ne "BLOCK" } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $stages
}
