# Clock sinks by branch and hold cells by path, as tables for scripts/clock_tables.py
#
# HCE_REPORT_DB names the database and HCE_REPORT_SPEF its parasitics (none:
# estimates from placement), or those of the slow corner where
# HCE_REPORT_SPEF_FAST names the fast corner's. Clock arrivals are the latest
# of a rise over the corners (slow) and the earliest (fast), hold paths are
# those of the fast corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HCE_REPORT_DB)
read_sdc $::env(HCE_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(HCE_REPORT_SPEF) eq "none" } {
  estimate_parasitics -placement
} elseif { [info exists ::env(HCE_REPORT_SPEF_FAST)] && $::env(HCE_REPORT_SPEF_FAST) ne "" } {
  read_spef -corner slow $::env(HCE_REPORT_SPEF)
  read_spef -corner fast $::env(HCE_REPORT_SPEF_FAST)
} else {
  read_spef $::env(HCE_REPORT_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(HCE_REPORT_DIR)
file mkdir $out_dir

# Port registers: those that capture from an input port or launch to an
# output port, through logic alone. The clock, the reset and the scan enable
# reach every register and are left out.
proc port_cone { net direction } {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { $direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $seen [$inst getId]] } {
          continue
        }
        dict set seen [$inst getId] 1
        set master [$inst getMaster]
        if { [$master isSequential] } {
          lappend found [string map {\\ {}} [$inst getName]]
          continue
        }
        if { [$master getType] eq "BLOCK" || [string match ICG* [$master getName]] } {
          continue
        }
        foreach other [$inst getITerms] {
          set wanted [expr { $direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal] }]
          if { $wanted && [$other getNet] ne "NULL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(clk|rst_n|scan_en)$} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set direction [expr { [$bterm getIoType] eq "INPUT" ? "in" : "out" }]
  foreach name [port_cone [$bterm getNet] $direction] {
    if { [dict exists $port_registers $name] && [dict get $port_registers $name] ne $direction } {
      dict set port_registers $name both
    } else {
      dict set port_registers $name $direction
    }
  }
}

# Clock network from the port: each sink with its depth in cells, the clock
# gate above it and the cell that drives it
set sinks [open $out_dir/clock_sinks.tsv w]
puts $sinks "sink\tmaster\tx_um\ty_um\tdepth\tgate\tgate_x_um\tgate_y_um\tdriver\tdriver_x_um\tdriver_y_um\tport\tlate_slow_ps\tearly_fast_ps"
set nets [list [list [[$block findBTerm clk] getNet] 0 "-" "-"]]
set seen [dict create]
while { [llength $nets] > 0 } {
  set next {}
  foreach entry $nets {
    lassign $entry net depth gate driver
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set is_gate [string match ICG* [$master getName]]
      if { [$master getType] eq "BLOCK" || [$master isSequential] || $is_gate } {
        lassign [$inst getLocation] x y
        set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set gate_x -; set gate_y -; set driver_x -; set driver_y -
        if { $gate ne "-" } {
          lassign [[$block findInst $gate] getLocation] gate_x gate_y
          set gate_x [format %.2f [expr { $gate_x / double($dbu) }]]
          set gate_y [format %.2f [expr { $gate_y / double($dbu) }]]
        }
        if { $driver ne "-" } {
          lassign [[$block findInst $driver] getLocation] driver_x driver_y
          set driver_x [format %.2f [expr { $driver_x / double($dbu) }]]
          set driver_y [format %.2f [expr { $driver_y / double($dbu) }]]
        }
        set plain [string map {\\ {}} $name]
        set port [expr { [dict exists $port_registers $plain] ? [dict get $port_registers $plain] : "-" }]
        puts $sinks [format "%s\t%s\t%.2f\t%.2f\t%d\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $name [$master getName] \
          [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $depth $gate $gate_x $gate_y \
          $driver $driver_x $driver_y $port $late $early]
        if { !$is_gate } {
          continue
        }
      }
      # A gate heads the branch behind it, and the net's other loads keep the
      # gate above the net.
      set below [expr { $is_gate ? $name : $gate }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] [expr { $depth + 1 }] $below $name]
        }
      }
    }
  }
  set nets $next
}
close $sinks

# Hold cells: the worst early path through each, with its start and end
set holds [open $out_dir/hold_cells.tsv w]
puts $holds "cell\tmaster\tx_um\ty_um\tstart\tend\tend_master\thold_slack_ps"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  set start -
  set end -
  set end_master -
  set slack -
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -scene fast]
  if { [llength $paths] > 0 } {
    set path [lindex $paths 0]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set end_master port
    if { [string first / $end] >= 0 } {
      set end_master [get_property [get_cells [file dirname $end]] ref_name]
    }
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
  }
  puts $holds [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s\t%s" $name [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $start $end $end_master $slack]
}
close $holds
puts "clock_report: wrote $out_dir/clock_sinks.tsv and $out_dir/hold_cells.tsv"
