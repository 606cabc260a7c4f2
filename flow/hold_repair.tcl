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
    repair_timing -hold -hold_margin $margin -verbose
  }
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(HCE_HOLD_DONT_USE)
}
