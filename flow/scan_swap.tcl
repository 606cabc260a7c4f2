# Scan flip-flops in place of the plain ones

source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_flop $master] } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin eq "" } {
    if { [string match SDFH* [$master getName]] } {
      continue
    }
    lappend others "[$inst getName] ([$master getName])"
    continue
  }

  # The scan cell has more pins, so the instance is made anew under its name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $others] > 0 } {
  utl::error FLW 711 "No scan twin for [llength $others] flip-flops, such as [lindex $others 0]."
}
puts "scan: $swapped flip-flops swapped for scan cells, SE on [$scan_enable getName]"
