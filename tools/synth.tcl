# gatesyn script for hce or hce_c8 at the slow corner, run from the project root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [setting SYNTH_OUT build/synth]
set sdc_file [setting SYNTH_SDC constraints/hce_func.sdc]
set rtl_files [setting SYNTH_RTL [concat rtl/hce_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/hce_pkg.sv]]]]
set contexts [setting NUM_CONTEXTS ""]
set top [setting SYNTH_TOP hce]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# Libraries
# RVT comes first and sets the units (ps, fF), so it is the base flavour. The macros'
# Liberty is in ns and pF and goes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Layout views and wires, for the estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeram_256x128.lef]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Barred cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset and asynchronous ones) would stop the
# scan swap after the floorplan, which replaces DFFHQN by SDFH. Latches and scan flops are the
# flow's to place. The fractional sizes are barred as in the platform, for pin access.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# FAx1 is slow at SS (about 150 ps, with slews of 145 ps) and took the station hashes to the
# clock's edge. XOR and majority gates replace it for a negligible amount of area.
set_dont_use {FAx1_ASAP7_75t_*}

# Margin for layout
# A late derate 5% over the sign-off one leaves room for placement and the scan swap.
set_layout_estimate -figures {derate 0.05}

# Registers
# Every register of the RTL stays under its name and polarity, also constant ones and equal ones,
# because the sign-off comparison against the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# The SRAM macros come from their Liberty as black boxes, and the kit's ICG cells stay as instantiated.
if {$contexts ne ""} {
  read_rtl -top $top -parameter NUM_CONTEXTS=$contexts $rtl_files
} else {
  read_rtl -top $top $rtl_files
}
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort [setting SYNTH_EFFORT high] -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt

# Count by kind and Vt
set counts [dict create]
set channel [open $out_dir/$top.v r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(fakeram_\w+)\s} $line -> cell]} {
    dict incr counts macro,all
    continue
  }
  if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} {
    continue
  }
  switch -regexp -- $cell {
    {^(BUF|HB)} { set kind buffer }
    {^TIE} { set kind tie }
    {^(DFF|SDF|DHL|DLL)} { set kind flop }
    {^ICG} { set kind gate }
    default { set kind logic }
  }
  foreach key [list $kind,$vt all,$vt $kind,all all,all] {
    dict incr counts $key
  }
}
close $channel

proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set channel [open $out_dir/cell_counts.txt w]
puts $channel [format "%-8s %8s %8s %8s %8s" kind R L SL all]
foreach kind {logic buffer flop gate tie all} {
  set row [lmap vt {R L SL all} { count $counts $kind,$vt }]
  puts $channel [format "%-8s %8d %8d %8d %8d" $kind {*}$row]
}
set total [count $counts all,all]
set plain [expr {$total - [count $counts buffer,all] - [count $counts tie,all]}]
puts $channel "macros [count $counts macro,all]"
puts $channel "cells without buffers and ties $plain"
if {$total > 0} {
  puts $channel [format "SLVT share %.1f%%" [expr {100.0 * [count $counts all,SL] / $total}]]
}
close $channel
