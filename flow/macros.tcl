# Macro row along the north edge of the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# The hook runs inside a procedure, so the procedures below read the grid
# from globals.
set ::hce_core_left $core_left
set ::hce_core_bottom $core_bottom
set ::hce_site_width $site_width
set ::hce_row_height $row_height

set channel $::env(HCE_CHANNEL_WIDTH)
set gap $::env(HCE_PAIR_GAP)
set halo $::env(HCE_HALO)

# macros by master, in the order of the index in their names
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set found [lsort -dictionary -index 0 $found]
  set insts {}
  foreach entry $found {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

set banks [macros_of fakeram_256x64]
set buffers [macros_of fakeram_256x128]
set width [expr { [[[lindex $buffers 0] getMaster] getWidth] / double($dbu) }]
set bank_height [expr { [[[lindex $banks 0] getMaster] getHeight] / double($dbu) }]
set buffer_height [expr { [[[lindex $buffers 0] getMaster] getHeight] / double($dbu) }]

# on the site grid from the core's corner
proc snap_x { x } {
  set core_left $::hce_core_left
  set site_width $::hce_site_width
  return [expr { $core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width }]
}
proc snap_y { y } {
  set core_bottom $::hce_core_bottom
  set row_height $::hce_row_height
  return [expr { $core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height }]
}

# places a macro with its halo and returns its east edge
proc place { inst x y orientation } {
  set halo $::env(HCE_HALO)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set x [snap_x $x]
  # Without -exact the macro moves onto the routing tracks, so that its M4
  # pins have access points.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set margin [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $margin $margin $margin $margin
  return [expr { $x + $width }]
}

# A pair is a column in MY with its pins on its east side, the channel, and a
# column in R0 with its pins on its west side.
# Each macro after the first is moved east onto the site grid, by less than a
# site, so a site per macro is kept in hand.
set pair_width [expr { 2.0 * $width + $channel + 2.0 * $site_width }]
set pairs [expr { ([llength $banks] / 2 + [llength $buffers]) / 2 }]
set row_width [expr { $pairs * $pair_width + ($pairs - 1) * $gap }]
set core_width [expr { $core_right - $core_left }]
set east_pairs 0
while { $row_width > $core_width + 1e-6 } {
  incr east_pairs
  incr pairs -1
  set row_width [expr { $pairs * $pair_width + ($pairs - 1) * $gap }]
}
set top [expr { $core_top }]

# station banks: two per column, two pairs
set x $core_left
set bank_index 0
for { set pair 0 } { $pair < 2 } { incr pair } {
  foreach orientation {MY R0} {
    foreach level {1 2} {
      set y [snap_y [expr { $top - $level * $bank_height }]]
      set east [place [lindex $banks $bank_index] $x $y $orientation]
      incr bank_index
    }
    set x [expr { $east + $channel }]
  }
  set x [expr { $x - $channel + $gap }]
}

# buffers: the rest of the row, then pairs on the east edge under it
set buffer_index 0
set row_pairs [expr { $pairs - 2 }]
for { set pair 0 } { $pair < $row_pairs } { incr pair } {
  foreach orientation {MY R0} {
    set y [snap_y [expr { $top - $buffer_height }]]
    set east [place [lindex $buffers $buffer_index] $x $y $orientation]
    incr buffer_index
    set x [expr { $east + $channel }]
  }
  set x [expr { $x - $channel + $gap }]
}
# One halo between the row and the pair under it leaves no row between them.
set below [expr { $top - $buffer_height - $halo }]
if { $east_pairs > 0 && $below - $east_pairs * ($buffer_height + 2.0 * $halo) < $core_bottom } {
  utl::error FLW 731 "The core is too low for $east_pairs buffer pairs under the row."
}
for { set pair 0 } { $pair < $east_pairs } { incr pair } {
  set x [expr { $core_right - $pair_width }]
  set y [snap_y [expr { $below - ($pair + 1) * $buffer_height - $pair * $halo }]]
  foreach orientation {MY R0} {
    set east [place [lindex $buffers $buffer_index] $x $y $orientation]
    incr buffer_index
    set x [expr { $east + $channel }]
  }
}

puts [format "macros: %d pairs in the row, %d on the east edge, channels %.2f um, gaps %.2f um" \
  $pairs $east_pairs $channel $gap]

# Channels take only part of the cells that the placer would put there, to
# leave room for the hold buffers of the macro inputs. Each blockage stops a
# quarter micron short of the row ends, because the end caps placed there
# later fail the placement check under a blockage with a density limit.
set end_cap_margin [expr { $halo + 0.25 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ne "MY" } {
    continue
  }
  set box [$inst getBBox]
  set left [expr { [$box xMax] / double($dbu) }]
  set right [expr { $left + $channel }]
  set bottom [expr { [$box yMin] / double($dbu) }]
  set channel_top [expr { [$box yMax] / double($dbu) }]
  foreach other [$block getInsts] {
    if { [[$other getMaster] getType] eq "BLOCK" && [$other getOrient] eq "R0" } {
      set other_box [$other getBBox]
      if { abs([$other_box xMin] - [$box xMax]) < 1.5 * $channel * $dbu
           && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        set right [expr { [$other_box xMin] / double($dbu) }]
      }
    }
  }
  create_blockage -region [list [expr { $left + $end_cap_margin }] $bottom \
    [expr { $right - $end_cap_margin }] $channel_top] -max_density $::env(HCE_CHANNEL_DENSITY)
}
