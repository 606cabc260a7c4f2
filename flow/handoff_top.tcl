# The hand-off views read at a minimal top level, one corner and one mode a
# session

proc miss { message } {
  puts "MISS: $message"
  incr ::misses
}
set misses 0
set corner $::env(HCE_CORNER)
set mode $::env(HCE_MODE)

# technology, abstract and timing view
# The kit's buffers are read as well, because the SDC's drivers name them.
read_lef $::env(HCE_TECH_LEF)
read_lef $::env(HCE_LEF)
read_liberty $::env(HCE_CELL_LIB)
if { [catch { read_liberty $::env(HCE_LIB) } message] } {
  puts "MISS: the $mode view at the $corner corner does not load: $message"
  exit 1
}
set design $::env(HCE_DESIGN)
if { [llength [get_lib_cells -quiet */$design]] != 1 } {
  puts "MISS: the $mode view at the $corner corner holds no cell $design"
  exit 1
}

# top with the block in an empty floorplan
read_verilog $::env(HCE_TOP_NETLIST)
if { [catch { link_design hce_top } message] } {
  puts "MISS: the top does not link: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[$block findInst u_$design] getMaster]
set margin 20.0
set width [expr { [$master getWidth] + 2 * $margin * $dbu }]
set height [expr { [$master getHeight] + 2 * $margin * $dbu }]
$block setDieArea [odb::Rect 0 0 [expr { int($width) }] [expr { int($height) }]]
place_inst -name u_$design -location [list $margin $margin] -status FIXED
set instance [$block findInst u_$design]
foreach bterm [$block getBTerms] {
  if { [$instance findITerm [$bterm getName]] eq "NULL" } {
    miss "port [$bterm getName] of the top meets no pin of the abstract"
  }
}
foreach iterm [$instance getITerms] {
  if { [$iterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [[$iterm getMTerm] getName]
  if { [llength [[$iterm getMTerm] getMPins]] == 0 } {
    miss "pin $name has no shape in the abstract"
  }
  if { [$iterm getNet] eq "NULL" } {
    miss "pin $name is not joined to a top port"
  }
}
puts [format "top: die %.3f x %.3f um, %s at %.1f %.1f, %d top ports" \
  [expr { $width / $dbu }] [expr { $height / $dbu }] $design $margin $margin [llength [$block getBTerms]]]

# The hand-off SDC names the block's ports, which the top brings out under the same names.
set hce_corner $corner
read_sdc $::env(HCE_SDC)

# The views carry the block's tree in their arcs. With an ideal clock the timer
# takes the tree's insertion delay off the clock pin as well, so the top's clock
# is propagated, as it would be once the top has a tree of its own.
set_propagated_clock [all_clocks]

# unconstrained ports and endpoints
# An asynchronous input is bounded by set_max_delay alone and has no input
# delay, so check_setup names it and its pin on the block. Those two names are
# let through here, and the port is held below to a finite bound instead.
set constants [split $::env(HCE_CONSTANT_PORTS)]
set bounded [split $::env(HCE_BOUNDED_PORTS)]
set allowed {}
foreach name $bounded {
  lappend allowed $name u_$design/$name
}
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock }
set heading ""
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  if { [string match "Warning:*" $line] } {
    set heading $line
  } elseif { $heading eq "" || $line ni $allowed } {
    miss "check_setup: $heading $line"
  }
}

# boundary slack per interface
set interfaces {
  "ingress 0" ig0_* "ingress 1" ig1_* "egress 0" eg0_* "egress 1" eg1_*
  descriptor desc_* scan scan_* reset rst_n
}
set report [open $::env(HCE_TOP_REPORT) w]
puts $report "# mode $mode, corner $corner, worst slack in ps at the top ports; - where no path is checked"
puts $report [format "%-11s %-10s %8s %8s %8s %8s" interface corner in_setup in_hold out_setup out_hold]
set covered {}
foreach {interface pattern} $interfaces {
  set worst [dict create in_setup {} in_hold {} out_setup {} out_hold {}]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    lappend covered $name
    if { $name in $constants } {
      continue
    }
    set side [expr { [get_property $port direction] eq "input" ? "in" : "out" }]
    foreach {check property} {setup slack_max hold slack_min} {
      if { $check eq "hold" && $name in $bounded } {
        continue
      }
      set slack [get_property $port $property]
      if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
        miss "$name has no $check path in $mode at the $corner corner"
        continue
      }
      if { $slack < 0 } {
        miss [format "%s has negative %s slack in %s at the %s corner: %.1f ps" $name $check $mode $corner $slack]
      }
      set key ${side}_$check
      set best [dict get $worst $key]
      if { $best eq "" || $slack < [lindex $best 0] } {
        dict set worst $key [list $slack $name]
      }
    }
  }
  set row [format "%-11s %-10s" [string map {" " _} $interface] $corner]
  foreach key {in_setup in_hold out_setup out_hold} {
    set best [dict get $worst $key]
    append row [format " %8s" [expr { $best eq "" ? "-" : [format %.1f [lindex $best 0]] }]]
  }
  puts $report $row
  puts "slack: $row"
  dict for {key best} $worst {
    if { $best ne "" } {
      puts $report "#   $interface $key [lindex $best 1]"
    }
  }
}
close $report
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name ni $covered && [llength [get_property $port clocks]] == 0 } {
    miss "port $name belongs to no interface and is no clock"
  }
}

# worst path of each kind, for the log
foreach {kind from to} {input ig* {} output {} eg*} {
  foreach delay {max min} {
    if { $kind eq "input" } {
      report_checks -path_delay $delay -from [get_ports $from] -format full_clock_expanded -digits 1
    } else {
      report_checks -path_delay $delay -to [get_ports $to] -format full_clock_expanded -digits 1
    }
  }
}
report_checks -path_delay max -from [get_ports rst_n] -format full_clock_expanded -digits 1

if { $misses } {
  puts "handoff top: $mode at the $corner corner, $misses misses"
  exit 1
}
puts "handoff top: $mode at the $corner corner, every boundary path constrained and met"
