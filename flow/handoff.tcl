# Hand-off views of the final layout: an abstract LEF, or one corner's Liberty
# view of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(HCE_HANDOFF)

if { $::env(HCE_VIEW) eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN_NAME).lef
  exit
}

# One corner a session, since with several loaded the fast view took the slow
# corner's clock-to-output. The functional views keep the names of release
# 1.0; the shift views carry the mode in theirs. The cell is the product's
# top module in both.
read_sdc $::env(HCE_VIEWS_SDC)
read_spef $::env(HCE_SPEF)
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set name [expr { $::env(HCE_VIEW_MODE) eq "func" ? "${design}_$corner" : "${design}_$::env(HCE_VIEW_MODE)_$corner" }]
report_checks -path_delay min_max -format end
write_timing_model -library_name $name -cell_name $design -corner $corner $handoff/$name.lib
