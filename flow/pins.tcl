# Pins from the pin order file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]

# read the order
set order [dict create south {} west {}]
set edge ""
set file [open $::env(HCE_PIN_ORDER)]
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [regexp {^edge\s+(\S+)$} $line -> edge] } {
    continue
  }
  dict lappend order $edge $line
}
close $file

# every port exactly once
set listed [concat [dict get $order south] [dict get $order west]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact $listed $name] < 0 } {
    utl::error FLW 701 "Port $name is missing from $::env(HCE_PIN_ORDER)."
  }
}
if { [llength $listed] != [llength [lsort -unique $listed]] } {
  utl::error FLW 702 "A port is listed twice in $::env(HCE_PIN_ORDER)."
}

# Pins alternate between two layers, so neighbours on one layer stand two
# pitches apart.
proc place_row { names layers first last edge } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_left [expr { [[$block getDieArea] xMin] / double($dbu) }]
  set die_bottom [expr { [[$block getDieArea] yMin] / double($dbu) }]
  set count [llength $names]
  set step [expr { ($last - $first) / double($count) }]
  set index 0
  foreach name $names {
    set along [expr { $first + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % 2 }]]
    if { $edge eq "south" } {
      set location [list $along $die_bottom]
    } else {
      set location [list $die_left $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# south: ingress in the western share, egress and descriptor east of it
set south [dict get $order south]
set ingress [lsearch -all -inline -glob $south ig*]
set egress [lsearch -all -inline -not -glob $south ig*]
set split [expr { $die_left + $::env(HCE_INGRESS_SHARE) * ($die_right - $die_left) }]
place_row $ingress {M5 M7} $die_left $split south
place_row $egress {M5 M7} $split $die_right south

# west: clock, reset and scan, below the macro row
set west_top [expr { $die_top - $::env(HCE_CORE_MARGIN) - $::env(HCE_MACRO_DEPTH) - 2.0 }]
place_row [dict get $order west] {M4 M6} [expr { $die_bottom + 2.0 }] $west_top west

puts "pins: [llength $ingress] ingress and [llength $egress] egress pins south, [llength [dict get $order west]] west"
