# Hand-off views of the final layout: an abstract LEF, or one corner's Liberty view

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(HCE_HANDOFF)

if { $::env(HCE_VIEW) eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $handoff/hce.lef
  exit
}

# One corner a session, since with several loaded the fast view took the slow
# corner's clock-to-output.
read_sdc $::env(HCE_VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner [lindex $::env(CORNERS) 0]
report_checks -path_delay min_max -format end
write_timing_model -library_name hce_$corner -corner $corner $handoff/hce_$corner.lib
