# Scan enable: its buffer tree by level

# Repair has buffered scan_en for slew by now. The tree is reported, and a
# net left with too many loads stops the flow.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set widest_all 0
while { [llength $nets] > 0 } {
  set next {}
  set widest 0
  set pins 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr pins
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  puts "scan enable: level $level has [llength $nets] nets, $pins cell pins, up to $widest loads a net"
  set widest_all [expr { max($widest_all, $widest) }]
  set nets $next
  incr level
}
if { $widest_all > $::env(HCE_SCAN_ENABLE_FANOUT) } {
  utl::error FLW 741 "A scan enable net drives $widest_all loads, over $::env(HCE_SCAN_ENABLE_FANOUT)."
}
