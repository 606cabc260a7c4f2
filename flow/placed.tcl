# Placed design: checks, then DEF and netlist for sign-off and equivalence

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints as written, on the placed netlist
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend failures "constraint: [string trim $line]"
  }
}

# Every endpoint constrained. The reset synchronizer's first stage has no
# clocked input delay by design: set_max_delay bounds it, which is accepted
# here once a report shows that bound.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
foreach line [split $unconstrained "\n"] {
  if { ![regexp {^  (\S+)$} $line -> endpoint] } {
    continue
  }
  sta::redirect_string_begin
  set pattern [string map {[ \\[ ] \\]} $endpoint]
  if { [string first / $endpoint] < 0 } {
    report_checks -from [get_ports $pattern] -path_delay max -format end
  } else {
    report_checks -to [get_pins $pattern] -path_delay max -format end
  }
  set bound [sta::redirect_string_end]
  if { ![regexp {max_delay} $bound] } {
    lappend failures "timing: unconstrained endpoint $endpoint"
  }
}

# macros: inside the core, on the manufacturing grid, apart
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
if { $grid < 1 } {
  set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    lappend failures "macro $name: not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name: outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst || [$other getId] < [$inst getId] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each grid connected. Cells are
# not yet on their rows, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "supply: $net_name grid: $message"
  }
}

# slack at the slow corner, scan in
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
source [file join [file dirname [info script]] lookup_stages.tcl]

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

write_def $::env(FLOW_WORK)/$::env(DESIGN_NAME)_placed.def
write_verilog $::env(FLOW_WORK)/$::env(DESIGN_NAME)_placed.v
puts "placed design written to $::env(FLOW_WORK)"
