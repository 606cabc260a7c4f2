# Hold slack of every endpoint at the fast corner on one extraction, for scripts/hold_gap.py

# The fast corner is the only one loaded (CORNERS=fast). With both corners
# loaded, its paths could be timed with the slow corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HCE_GAP_DB)

set table $::env(HCE_GAP_TABLE)
file mkdir [file dirname $table]

# The flow's written constraints name the slow library for the port drivers.
# That library is not loaded here, so the cells are taken from the fast one,
# as the sign-off's constraints do.
set source [open $::env(HCE_GAP_SDC)]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $source] {\1}]
close $source
set sdc [file rootname $table].sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# HCE_GAP_SPEF names a SPEF file, or "eco" for the ECO stage's own extraction,
# made with its commands in its order. Its timer takes the extraction from the
# written file, not from the extractor.
set parasitics $::env(HCE_GAP_SPEF)
if { $parasitics eq "eco" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics [file rootname $table].spef
  write_spef $parasitics
}
read_spef $parasitics
report_parasitic_annotation -report_unannotated

# every hold endpoint, worst path first
set slacks [dict create]
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  if { [dict exists $slacks $name] } {
    continue
  }
  if { [$pin is_top_level_port] } {
    set master port
    set port_name $name
  } else {
    set master [get_property [$pin instance] ref_name]
    set port_name [get_property $pin lib_pin_name]
  }
  dict set slacks $name [list $master $port_name [get_full_name [get_property $end startpoint]] \
    [format %.3f [sta::time_sta_ui [$end slack]]]]
}

set out [open $table w]
puts $out "endpoint\tmaster\tpin\tstart\thold_ps"
dict for {name row} $slacks {
  puts $out [join [concat [list $name] $row] \t]
}
close $out
puts [format "hold_gap: %d endpoints, worst hold %.2f ps on %s, written to %s" [dict size $slacks] \
  [sta::worst_slack -min] $parasitics $table]
