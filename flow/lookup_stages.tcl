# Lookup stages at each station bank, at the slow corner: the request into
# the bank's input registers, and the return from its read registers to the
# lookup's return registers

set lookup_all_cells [get_cells *]

proc lookup_cells { pattern } {
  set cells {}
  foreach cell $::lookup_all_cells {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  return $cells
}

proc lookup_worst_slack { args } {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set lookup_return [lookup_cells {u_front\.u_lookup\.g_pipe\[\d\]\.return_}]
set lookup_banks 0
for { set bank 0 } { $bank < 8 } { incr bank } {
  set wrapper "u_front\\.u_lookup\\.g_bank\\\[$bank\\\]\\.u_bank\\."
  set request [lookup_cells "${wrapper}input_(valid|row)"]
  set read [lookup_cells "${wrapper}(early|late)_data"]
  set macro [lookup_cells "${wrapper}u_sram\\.u_macro$"]
  if { [llength $request] == 0 || [llength $read] == 0 || [llength $macro] != 1 } {
    lappend failures "lookup: bank $bank has [llength $request] request and [llength $read] read registers and [llength $macro] macros"
    continue
  }
  set request_slack [lookup_worst_slack -to $request]
  set return_slack [lookup_worst_slack -from $read -to $lookup_return]
  if { $request_slack eq "" || $return_slack eq "" } {
    lappend failures "lookup: bank $bank has no request or return path"
    continue
  }
  set box [[sta::sta_to_db_inst [lindex $macro 0]] getBBox]
  puts [format "lookup: bank %d at %.1f %.1f um, request slack %.1f ps, return slack %.1f ps" $bank \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] $request_slack $return_slack]
  incr lookup_banks
}
