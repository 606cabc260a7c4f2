# Die and core from the netlist's area

source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  # Count each flip-flop as the scan cell that replaces it after the floorplan.
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set twin_master [$db findMaster $twin]
    set area [expr { [$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu) }]
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

# core at the target utilization inside a die of the given ratio
set ratio $::env(HCE_DIE_RATIO)
set margin $::env(HCE_CORE_MARGIN)
set core_target [expr { ($cell_area + $macro_area) / $::env(HCE_UTILIZATION) }]

# (W - 2m) (W / r - 2m) = A, solved for the die width W
set a [expr { 1.0 / $ratio }]
set b [expr { -2.0 * $margin * (1.0 + 1.0 / $ratio) }]
set c [expr { 4.0 * $margin * $margin - $core_target }]
set die_width [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# The core's corner snaps to the site grid, so each margin is the least
# whole number of sites or rows at or above the margin asked for.
set margin_x [expr { ceil($margin / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($margin / $row_height - 1e-6) * $row_height }]
set core_height [expr { round(($die_width / $ratio - 2.0 * $margin_y) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2.0 * $margin_y }]
set die_width [expr { $die_height * $ratio }]

# The outline is fixed at RTL freeze. The derivation above still runs, so the
# log shows how far the netlist has moved from the frozen size.
if { [info exists ::env(HCE_DIE_WIDTH)] && [info exists ::env(HCE_DIE_HEIGHT)] } {
  puts [format "outline: derived die %.3f x %.3f um, frozen die %.3f x %.3f um" \
    $die_width $die_height $::env(HCE_DIE_WIDTH) $::env(HCE_DIE_HEIGHT)]
  set die_width $::env(HCE_DIE_WIDTH)
  set die_height $::env(HCE_DIE_HEIGHT)
  set core_height [expr { $die_height - 2.0 * $margin_y }]
}
set core_width [expr { floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6) * $site_width }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "outline: cells %.1f um2 (%d flip-flops at their scan cells' area), macros %.1f um2" \
  $cell_area $flops $macro_area]
puts [format "outline: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $core_width $core_height]
puts [format "outline: utilization %.2f%% of the core" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# The floorplan stage's setup repair runs before any later stage sets the
# barred list, so without this it sized thousands of cells to the platform's
# barred fractional sizes, and they stayed through every later stage (6,938 in
# hce's floorplan database of release 1.2.1). The list applies from here on.
set_dont_use $::env(DONT_USE_CELLS)
puts "outline: barred cells set before the floorplan stage's repair: $::env(DONT_USE_CELLS)"
