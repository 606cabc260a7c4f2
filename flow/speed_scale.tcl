# Setup timing of a placed database at another clock period, and a plain repair of a copy

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HCE_SCALE_DB)

set out_dir $::env(HCE_SCALE_DIR)
set period $::env(HCE_SCALE_PERIOD)
set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, with a message that names nothing taken as a failure
sta::redirect_string_begin
read_sdc $::env(HCE_SCALE_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing|rror} $line] } {
    lappend failures "constraint: [string trim $line]"
  }
}
set clock_period [get_property [get_clocks clk] period]
if { abs($clock_period - $period) > 0.01 } {
  lappend failures "clock clk has a period of $clock_period ps, not $period"
}

# Placement parasitics and ideal clocks, as in the placed report
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unit of an endpoint, from its register's hierarchy or its port's interface
set unit_patterns {
  {u_front\.u_parser(\d)\.}                    {parser %s}
  {u_front\.u_config\.}                        {config}
  {u_front\.u_lookup\.g_bank\[\d+\]\.}         {lookup banks}
  {u_front\.u_lookup\.}                        {lookup}
  {u_aggregate\.g_pipe\[(\d)\]\.u_converter\.} {converter %s}
  {u_aggregate\.u_write_xbar\.}                {write crossbar}
  {u_aggregate\.u_contexts\.}                  {contexts}
  {u_drain\.gen_buffer\[\d+\]\.}               {buffers}
  {u_drain\.u_read_chain\.}                    {read chain}
  {u_drain\.u_flush\.}                         {flush}
  {u_drain\.gen_egress\[(\d)\]\.}              {egress %s}
  {u_drain\.u_descriptor\.}                    {descriptor}
  {u_reset_sync\.}                             {reset sync}
  {^ig(\d)_}                                   {parser %s}
  {^eg(\d)_}                                   {egress %s}
  {^desc_}                                     {descriptor}
  {^scan_}                                     {scan ports}
}

proc scale_unit { name } {
  foreach { pattern unit } $::unit_patterns {
    set found [regexp -inline -- $pattern $name]
    if { [llength $found] > 0 } {
      return [format $unit {*}[lrange $found 1 end]]
    }
  }
  return "other"
}

proc scale_kind { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set cell [$pin instance]
  if { [[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK" } {
    return sram
  }
  if { [string match ICG* [get_property $cell ref_name]] } {
    return gate
  }
  if { [get_property $pin lib_pin_name] eq "SI" } {
    return scan
  }
  return register
}

# Classes in order of precedence, the first that fits a path taking it
proc scale_class { start end start_kind end_kind } {
  if { $start eq "rst_n" || [regexp {u_reset_sync\.} $start] } {
    return "reset"
  }
  if { $start_kind eq "port" } {
    if { [regexp {^(eg\d_tready|desc_ready)$} $start] } {
      return "ready inputs"
    }
    if { [regexp {^ig\d_} $start] } {
      return "ingress inputs"
    }
    return "other inputs"
  }
  if { $end_kind eq "port" } {
    if { [regexp {^ig\d_tready$} $end] } {
      return "ingress ready outputs"
    }
    if { [regexp {^(eg\d_|desc_)} $end] } {
      return "egress and descriptor outputs"
    }
    if { [regexp {^scan_out} $end] } {
      return "scan outputs"
    }
    return "other outputs"
  }
  if { $end_kind eq "gate" } {
    return "clock gate enables"
  }
  if { $end_kind eq "scan" } {
    return "scan chains"
  }
  if { $start_kind eq "sram" } {
    return "SRAM reads"
  }
  if { $end_kind eq "sram" } {
    return "SRAM inputs"
  }
  if { [regexp {u_front\.u_lookup\.} $end] } {
    return "lookup"
  }
  if { [regexp {u_aggregate\.u_write_xbar\.} "$start $end"] } {
    return "write crossbar"
  }
  if { [regexp {u_drain\.u_read_chain\.} "$start $end"] } {
    return "read chain"
  }
  if { [regexp {\.u_converter\.} $end] } {
    return "converter"
  }
  return "other registers"
}

# One row for each endpoint, worst first, and the worst path of each class in
# full. Returns the count of failing endpoints.
proc scale_endpoints { tag } {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set table [open $::out_dir/endpoints_$tag.tsv w]
  puts $table "slack_ps\tclass\tunit\tstartpoint\tendpoint"
  set worst {}
  set failing 0
  foreach path_end $ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path_end slack]
    set class [scale_class $start $end [scale_kind $start_pin] [scale_kind $end_pin]]
    puts $table [format "%.2f\t%s\t%s\t%s\t%s" $slack $class [scale_unit $end] $start $end]
    if { $slack < 0 } {
      incr failing
    }
    if { ![dict exists $worst $class] } {
      dict set worst $class $end_pin
    }
  }
  close $table

  set report $::out_dir/worst_paths_$tag.rpt
  file delete $report
  dict for { class end_pin } $worst {
    set target [expr { [get_property $end_pin is_port] ? [get_ports [get_full_name $end_pin]] : $end_pin }]
    sta::redirect_file_append_begin $report
    puts "class: $class"
    report_checks -path_delay max -to $target -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 -no_line_splits
    sta::redirect_file_end
  }
  puts [format "speed_scale: %s endpoints %d, failing %d, worst %.2f ps, total %.2f ps" $tag [llength $ends] \
    $failing [sta::worst_slack -max] [sta::total_negative_slack -max]]
  return $failing
}

# Standard-cell area, taps, fill and decaps aside
proc scale_cell_area { tag } {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
  puts [format "speed_scale: %s standard-cell area %.1f um2" $tag [expr { $area / double($::dbu * $::dbu) }]]
}

# placed slack at the period
set failing [scale_endpoints placed]
scale_cell_area placed
set counted [sta::endpoint_violation_count max]
if { $counted != $failing } {
  lappend failures "the timer counts $counted failing endpoints and the table $failing"
}
source [file join [file dirname [info script]] lookup_stages.tcl]
if { $lookup_banks != 8 } {
  lappend failures "lookup: $lookup_banks banks reported, not 8"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# A plain repair of setup on this copy, then the threshold voltages it used
write_def $out_dir/placed.def
if { $::env(HCE_SCALE_REPAIR) } {
  # The flow bars these cells at every stage that sizes, so the repair does too.
  set_dont_use $::env(DONT_USE_CELLS)
  set start_time [clock seconds]
  repair_timing -setup
  puts [format "speed_scale: repair took %d s" [expr { [clock seconds] - $start_time }]]
  scale_endpoints repaired
  scale_cell_area repaired
  if { [catch { check_placement } message] } {
    puts "speed_scale: repaired placement not legal: [string map {"\n" " "} $message]"
  } else {
    puts "speed_scale: repaired placement legal"
  }
  write_def $out_dir/repaired.def
}
puts "speed_scale: done"
