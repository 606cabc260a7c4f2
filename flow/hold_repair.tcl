# Hold repair with the RVT delay cells and buffers alone

if { [info exists ::env(HCE_PNR_HOOKS)] && [file exists $::env(HCE_PNR_HOOKS)] } {
  source $::env(HCE_PNR_HOOKS)
}

proc hold_repair { margin } {
  unset_dont_use $::env(HCE_HOLD_CELLS)
  set_dont_use $::env(HCE_HOLD_DONT_USE)
  if { [llength [info procs hce_repair_hold]] > 0 } {
    hce_repair_hold $margin
  } else {
    repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(HCE_HOLD_DONT_USE)
}

# Later setup and slew repairs would speed hold cells up by threshold voltage
# or size, so hold cells are made RVT and kept from resizing.
proc keep_hold_cells { } {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match hold* [$inst getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] } {
      $inst swapMaster [[ord::get_db] findMaster ${stem}R]
      incr swapped
    }
    $inst setDoNotTouch 1
  }
  return $swapped
}
