# Routed design: last repairs of slew, capacitance, setup and hold on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_repair.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_results $::env(HCE_ECO_RESULTS)

proc extract_corners { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HCE_ECO_RESULTS)/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HCE_ECO_RESULTS)/5_route.spef
  }
}

proc report_slack { stage } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $stage \
    $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

proc report_limits { stage } {
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  puts [format "eco: %s: %d slew and %d capacitance violations" $stage $slews $capacitances]
  return [expr { $slews + $capacitances }]
}

# New and resized cells are legalized and their nets routed again; the rest
# stay in place and keep their wires.
proc route_changes { before } {
  set block [ord::get_db_block]
  # Unchanged cells are locked around legalization and freed after it.
  set locked {}
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    # A cell swapped for another threshold voltage keeps its size and pins,
    # and so its place and wires.
    if { [dict exists $before $name] && [dict get $before $name] ne $master
         && [regsub {_(R|L|SL)$} [dict get $before $name] {}] eq [regsub {_(R|L|SL)$} $master {}] } {
      incr swapped
      set master [dict get $before $name]
    }
    if { [dict exists $before $name] && [dict get $before $name] eq $master } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif { ![[$inst getMaster] isFiller] } {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The router keeps wires that still reach their pins, so the wires of every
  # net on a new or resized cell go.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $swapped cells of another threshold voltage, [llength $changed] new or resized cells, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The SRAM inputs keep a wider hold margin than the other ends, given as extra
# hold uncertainty on the macros' clock pins while this stage runs.
set sdc_text [read [set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]]]
close $sdc_file
if { ![regexp {set_clock_uncertainty -hold ([0-9.]+) clk} $sdc_text -> hold_uncertainty] } {
  error "no hold uncertainty of clk in 5_route.sdc"
}
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if { [llength $sram_clock_pins] == 0 } {
  error "no SRAM clock pin found"
}
set sram_extra [expr { $::env(HCE_ECO_SRAM_HOLD_MARGIN) - $::env(HCE_ECO_HOLD_MARGIN) }]
set_clock_uncertainty -hold [expr { $hold_uncertainty + $sram_extra }] $sram_clock_pins
puts "eco: hold margin $::env(HCE_ECO_HOLD_MARGIN) ps, $::env(HCE_ECO_SRAM_HOLD_MARGIN) ps at the [llength $sram_clock_pins] SRAM clock pins"

extract_corners
lassign [report_slack routed] setup hold
set limits [report_limits routed]
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -violators

# The last hold repair of the flow is this one, on the routed extraction.
# Every layout first gives back the setup slack above the first of
# HCE_RECOVER_MARGINS for power. The setup repairs before routing swap
# thousands of cells to faster threshold voltages, and in the first layouts
# of release 1.2 that left more SLVT cells than release 1.1 had.
set hold_margin $::env(HCE_ECO_HOLD_MARGIN)
if { $setup < 0 || $hold < $hold_margin || $limits > 0 || $setup > [lindex $::env(HCE_RECOVER_MARGINS) 0] } {
  # cells as they stand, so that only new and resized ones move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  # Each repair runs only where its own figure fails: hold repair to its margin
  # on a routed block that meets hold added 1,425 cells and new slew misses.
  # The repair sees the global route's wires. With no margin, the 89 um net
  # that it buffered still came out 42 ps over the slew limit once routed.
  if { $limits > 0 } {
    repair_design -slew_margin 25 -cap_margin 25 -verbose
  }
  if { $setup < 0 } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  # The recovery is taken back whole where it ends even slightly under its
  # margin, as hce_c8's did at 49.2 ps against 50, so a taken-back recovery is
  # tried again at the next margin of the list.
  foreach margin $::env(HCE_RECOVER_MARGINS) {
    repair_timing -recover_power 100 -setup_margin $margin -verbose
    set recovered 0
    foreach inst [$block getInsts] {
      if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName] } {
        incr recovered
      }
    }
    if { $recovered > 0 } {
      puts "eco: power recovered with a setup margin of $margin ps, $recovered cells changed"
      break
    }
  }
  lassign [report_slack recovered] setup hold

  # Downsized drivers can break the slew limit. Mended only after the hold
  # repair, the resized drivers can speed up paths that it has just padded,
  # so slew is mended first as well.
  if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
    repair_design -slew_margin 25 -cap_margin 25 -verbose
  }
  lassign [report_slack mended] setup hold
  if { $hold < $hold_margin } {
    hold_repair $hold_margin
    puts "eco: [keep_hold_cells] hold cells changed to RVT"
  }

  # A delay cell put in on a long wire can break the slew limit, as 19 and 36
  # did in the first layouts of release 1.2.
  if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
    repair_design -slew_margin 25 -cap_margin 25 -verbose
  }

  route_changes $before

  extract_corners
  lassign [report_slack repaired] setup hold
  report_limits repaired
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10

  # A hold miss can come back once the repaired nets are routed: hold into
  # bank 4's SRAM in hce stood at +5.2 ps after the repair and at -6.0 ps on
  # the routed extraction (run 34), where the slew repair had made a new hold
  # cell an SLVT buffer. The margins cover the sign-off's extraction, which
  # reads ends near them up to 10.9 ps (SRAM inputs) and 4.2 ps (registers)
  # worse than this one, so one more round repairs any end that routing left
  # under its margin.
  if { $hold < $hold_margin } {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    hold_repair $hold_margin
    puts "eco: [keep_hold_cells] hold cells changed to RVT"
    if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
      repair_design -slew_margin 25 -cap_margin 25 -verbose
    }
    route_changes $before
    extract_corners
    report_slack "repaired again"
    report_limits "repaired again"
    report_checks -path_delay min -format end -group_path_count 10
  }
}

unset_clock_uncertainty -hold $sram_clock_pins
report_slack "without the SRAM margin"
write_db $eco_results/5_route.odb
write_sdc $eco_results/5_route.sdc
