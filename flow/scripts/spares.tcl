set load_from $::env(OUT)/place.odb
source flow/scripts/load.tcl
source flow/levels/${design}_spares.tcl
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [ord::microns_to_dbu $spare_reach]

# one group of spares, side by side in one row, its inputs on the group's tie cell
set group_masters {}
set group_width 0
foreach {kind master_name} [concat $spare_cells [list tie $spare_tie]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend group_masters $kind $master
  incr group_width [$master getWidth]
}

# obstructions: blocks, macros with their halo, hard blockages, and every cell that placement may not move
set halo [ord::microns_to_dbu $macro_halo]
set large {}
set obstructions {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    lappend large $rect
    lassign $rect x0 y0 x1 y1
    lappend obstructions [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstructions $rect
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstructions [lindex $large end]
  }
}

# free spans of every row, left to right
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set taken {}
  foreach rect $obstructions {
    lassign $rect ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0} {
      lappend taken [list $ox0 $ox1]
    }
  }
  set start [$box xMin]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval ox0 ox1
    if {$ox0 - $start >= $group_width} {
      lappend spans [list $start $ox0 $y0 [$row getOrient]]
    }
    set start [expr {max($start, $ox1)}]
  }
  if {[$box xMax] - $start >= $group_width} {
    lappend spans [list $start [$box xMax] $y0 [$row getOrient]]
  }
}

proc nearest_group {x y} {
  upvar groups groups
  set best ""
  foreach group $groups {
    lassign $group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the site-aligned spot nearest to x y where a whole group fits, or nothing within the radius
proc free_spot {x y radius} {
  upvar spans spans group_width width site_width site row_height height
  set best {}
  set best_distance $radius
  foreach span $spans {
    lassign $span x0 x1 y0 orient
    set center_y [expr {$y0 + $height / 2}]
    if {abs($center_y - $y) > $best_distance} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
    if {$left + $width > $x1} {
      continue
    }
    set distance [expr {hypot($left + $width / 2 - $x, $center_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $span $left]
      set best_distance $distance
    }
  }
  return $best
}

proc take_span {span left} {
  upvar spans spans group_width width
  lassign $span x0 x1 y0 orient
  set index [lsearch -exact $spans $span]
  set spans [lreplace $spans $index $index]
  if {$left - $x0 >= $width} {
    lappend spans [list $x0 $left $y0 $orient]
  }
  if {$x1 - $left - $width >= $width} {
    lappend spans [list [expr {$left + $width}] $x1 $y0 $orient]
  }
}

proc add_group {x y radius} {
  upvar groups groups spans spans group_width group_width site_width site_width row_height row_height
  set spot [free_spot $x $y $radius]
  if {![llength $spot]} {
    return 0
  }
  lassign $spot span left
  take_span $span $left
  lassign $span x0 x1 y0 orient
  lappend groups [list [expr {$left + $group_width / 2}] [expr {$y0 + $row_height / 2}] $left $y0 $orient]
  return 1
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set groups {}

# channels first: the gaps between blocks, macros and blockages that face each other
set pitch [ord::microns_to_dbu $spare_channel_pitch]
set widest [ord::microns_to_dbu $spare_channel_max]
set channels {}
foreach first $large {
  foreach second $large {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $bx0 - $ax1 <= $widest && min($ay1, $by1) > max($ay0, $by0)} {
      lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$by0 > $ay1 && $by0 - $ay1 <= $widest && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $line + 1) / (2 * $lines)}]
      set near [nearest_group $x $y]
      if {$near eq "" || $near > $pitch / 2} {
        add_group $x $y [expr {$pitch / 2}]
      }
    }
  }
}
set channel_groups [llength $groups]

# then a coarser grid over the whole core
set pitch [ord::microns_to_dbu $spare_pitch]
set core [$block getCoreArea]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set near [nearest_group $x $y]
    if {$near eq "" || $near > $pitch / 2} {
      add_group $x $y [expr {$pitch / 2}]
    }
  }
}
set grid_groups [expr {[llength $groups] - $channel_groups}]

# every register within reach of a group: a group goes next to the farthest one until none is left
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
while 1 {
  set farthest {}
  set worst 0
  foreach register $registers {
    lassign $register name x y
    set near [nearest_group $x $y]
    if {$near > $worst} {
      set worst $near
      set farthest $register
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $farthest name x y
  if {![add_group $x $y $reach]} {
    error "spares: no room for a group within $spare_reach um of $name"
  }
}
set reach_groups [expr {[llength $groups] - $channel_groups - $grid_groups}]

# the cells, fixed in place and left alone by repair, with open outputs
set report [open $out/spares.txt w]
puts $report "# spare cells of $design, written by flow/scripts/spares.tcl: instance, cell, x and y of the lower left corner in um"
set index 0
foreach group $groups {
  lassign $group center_x center_y left y orient
  set tie_net [odb::dbNet_create $block spare_${index}_tie_net]
  $tie_net setSigType SIGNAL
  set x $left
  foreach {kind master} $group_masters {
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr x [$master getWidth]
  }
  incr index
}
close $report

# supplies first, since a dont_touch cell's pins can no longer be connected
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
set spares [expr {$index * ([llength $group_masters] / 2)}]
puts [format "spares: %d groups (%d in channels, %d on the grid, %d for reach), %d cells, %.2f%% of %d standard cells" \
  $index $channel_groups $grid_groups $reach_groups $spares [expr {100.0 * $spares / $cells}] $cells]
puts [format "spares: every register within %.1f um of a group" [ord::dbu_to_microns [expr {int($worst)}]]]

# the cells that the groups overlap move aside
detailed_placement
check_placement -verbose
write_db $out/spares.odb
