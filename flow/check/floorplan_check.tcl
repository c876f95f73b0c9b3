set design $::env(LEVEL)
source flow/levels/$design.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set notes {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {message} {
  lappend ::failures $message
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
  }
  return $inst
}

# {layer x_min y_min x_max y_max} of a port's first shape, in microns
proc port_shape {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ports whose name matches one of the patterns, each with its shape
proc ports {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict set found [$bterm getName] [port_shape $bterm]
        break
      }
    }
  }
  if {![dict size $found]} {
    fail "no port matches $patterns"
  }
  return $found
}

proc hold_ports {patterns description test} {
  dict for {name shape} [ports $patterns] {
    if {![llength $shape]} {
      fail "port $name is not placed"
      continue
    }
    lassign $shape layer x_min y_min x_max y_max
    if {![expr $test]} {
      fail "port $name ($layer at [format "%.3f %.3f" $x_min $y_min]) is not $description"
    }
  }
}

# routing layers: signals end at the level's top layer, supply pins on its supply layer
set top_layer [lindex [split $routing_layers -] end]
set top_number [string range $top_layer 1 end]
if {$top_layer ne [dict get {rae_slice M6 rae_quad M7} $design]} {
  fail "signal routing ends at $top_layer, the plan allows [dict get {rae_slice M6 rae_quad M7} $design]"
}
foreach bterm [$block getBTerms] {
  set shape [port_shape $bterm]
  if {![llength $shape]} {
    continue
  }
  set number [string range [lindex $shape 0] 1 end]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set supply_layer [dict get {rae_slice M6 rae_quad M9} $design]
    if {[lindex $shape 0] ne $supply_layer} {
      fail "supply pin [$bterm getName] is on [lindex $shape 0], not $supply_layer"
    }
  } elseif {$number > $top_number} {
    fail "port [$bterm getName] is on [lindex $shape 0], above $top_layer"
  }
}
if {[$block getMaxRoutingLayer] != $top_number} {
  fail "the database routes signals up to routing layer [$block getMaxRoutingLayer], not $top_layer"
}

# keep-outs: no row, and after legalization no standard cell, within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {$macro_halo < 1.0} {
  fail "macro halo of $macro_halo um is under the 1 um keep-out"
}
set halo [ord::microns_to_dbu $macro_halo]
proc in_keep_out {box macro} {
  set keep [$macro getBBox]
  expr {[$box xMin] < [$keep xMax] + $::halo && [$box xMax] > [$keep xMin] - $::halo &&
        [$box yMin] < [$keep yMax] + $::halo && [$box yMax] > [$keep yMin] - $::halo}
}
foreach macro $macros {
  foreach row [$block getRows] {
    if {[in_keep_out [$row getBBox] $macro]} {
      fail "row [$row getName] runs within the keep-out of [$macro getName]"
      break
    }
  }
}
if {$::env(STAGE) eq "global_place"} {
  lappend notes "cells not held to the keep-outs before legalization"
} else {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach macro $macros {
      if {[in_keep_out [$inst getBBox] $macro]} {
        fail "[$inst getName] stands within the keep-out of [$macro getName]"
        break
      }
    }
  }
}

if {$design eq "rae_slice"} {
  # outline: 1.5:1, 52% of cells and macros over the core
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 1.5) > 0.0075} {
    fail "die aspect is [format %.3f $aspect], not 1.5:1"
  }
  # taps, fill and decap are left out, as in the targets
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
  lappend notes "utilization [format %.3f $utilization]"
  if {$utilization < 0.48 || $utilization > 0.60} {
    fail "utilization [format %.3f $utilization] is outside 0.48 to 0.60 around the planned 0.52"
  }

  # macros: one row along the north edge, dirty macros mirrored, tag macros not
  set previous {}
  foreach {name orientation} {u_dirty_lo MY u_tag_lo R0 u_dirty_hi MY u_tag_hi R0} {
    set inst [instance $name.u_macro]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.5} {
      fail "$name stands [um [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
    }
    if {[expr {[$box yMin] % [ord::microns_to_dbu 0.048]}]} {
      fail "$name is off the M4 pitch, so its pins miss the tracks"
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
      fail "$name is not east of [$previous getName]"
    }
    set previous $inst
  }
  set gap [um [expr {[[[instance u_dirty_hi.u_macro] getBBox] xMin] - [[[instance u_tag_lo.u_macro] getBBox] xMax]}]]
  if {$gap > 0.5} {
    fail "u_tag_lo and u_dirty_hi are $gap um apart, not back to back"
  }
  set row_east [um [[[instance u_tag_hi.u_macro] getBBox] xMax]]

  # ports: l2 interfaces on the south edge, the token port on the north edge east of the macro row
  hold_ports {wn_* rel_* wb_* wbk_* rst_n scan_*} "on the south edge on M4 or M5" \
    {$y_min <= 0.001 && $layer in {M4 M5}}
  set die_top [um [$die yMax]]
  hold_ports {tok_*} "on the north edge east of the macro row on M4 or M5" \
    {$y_max >= $::die_top - 0.001 && $x_min > $::row_east && $layer in {M4 M5}}
}

if {$design eq "rae_quad"} {
  # the notch: a placement blockage at the north-east corner, obstructed on every routing layer, empty
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    fail "no placement blockage marks the notch at the north-east corner"
  } else {
    set notch_x [um [$notch xMin]]
    set notch_y [um [$notch yMin]]
    set obstructed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
        lappend obstructed [[$box getTechLayer] getName]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        fail "the notch is open on [$layer getName]"
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
        fail "row [$row getName] reaches into the notch"
        break
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
        fail "[$inst getName] stands in the notch"
      }
    }
  }

  # slices: three along the south edge, u_slice3 mirrored at the north-west, 5 um from the outer edges
  set die_top [um [$die yMax]]
  set die_right [um [$die xMax]]
  foreach {name orientation} {u_slice0 R0 u_slice1 MY u_slice2 MY u_slice3 MX} {
    set inst [instance $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    dict set slice_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [dict get $slice_box u_slice0] x0_min y0_min x0_max y0_max
  lassign [dict get $slice_box u_slice1] x1_min y1_min x1_max y1_max
  lassign [dict get $slice_box u_slice2] x2_min y2_min x2_max y2_max
  lassign [dict get $slice_box u_slice3] x3_min y3_min x3_max y3_max
  if {$y0_min != $y1_min || $y1_min != $y2_min || !($x0_max < $x1_min && $x1_max <= $x2_min)} {
    fail "u_slice0, u_slice1 and u_slice2 do not stand in one row from west to east"
  }
  if {$y0_min < 5.0 || $x0_min < 5.0 || $x3_min < 5.0 || $die_top - $y3_max < 5.0 || $die_right - $x2_max < 5.0} {
    fail "a slice stands closer than 5 um to an outer edge"
  }
  foreach {channel width} [list "between the rows" [expr {$y3_min - $y0_max}] "for AXI4-Lite" [expr {$x1_min - $x0_max}] \
                                "between u_slice1 and u_slice2" [expr {$x2_min - $x1_max}]] {
    if {$width > 12.0} {
      fail "the channel $channel is [format %.2f $width] um, over 12 um"
    }
  }
  if {$notch ne "" && ($y3_min != $notch_y || $x3_max >= $notch_x)} {
    fail "u_slice3 does not stand west of the notch with its south edge on the notch's"
  }

  # register files in the elbow
  foreach inst $macros {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {$notch ne "" && ([um [$box xMin]] < $x3_max || [um [$box xMax]] > $notch_x || [um [$box yMin]] < $notch_y)} {
        fail "[$inst getName] is not in the elbow between u_slice3 and the notch"
      }
    }
  }

  # ports: l2 ports across from their slice, AXI4-Lite in its channel, token and die-link ports on the notch
  foreach slice {0 1 2} {
    lassign [dict get $slice_box u_slice$slice] x_from y_from x_to y_to
    hold_ports "sl${slice}_*" "on the south edge below u_slice$slice" \
      "\$y_min <= 0.001 && \$x_min >= $x_from && \$x_max <= $x_to"
  }
  hold_ports {sl3_*} "on the north edge above u_slice3" \
    {$y_max >= $::die_top - 0.001 && $x_min >= $::x3_min && $x_max <= $::x3_max}
  hold_ports {axi_*} "on the south edge between u_slice0 and u_slice1 on M3 or M5" \
    {$y_min <= 0.001 && $x_min >= $::x0_max && $x_max <= $::x1_min && $layer in {M3 M5}}
  # the notch is a blockage inside the die, and the pin placer keeps its pins one track (48 nm) clear of it
  if {$notch ne ""} {
    hold_ports {tkn_*} "on the notch's west edge" \
      {abs($x_max - $::notch_x) < 0.1 && $y_min >= $::notch_y}
    hold_ports {dl_*} "on the notch's south edge" \
      {abs($y_max - $::notch_y) < 0.1 && $x_min >= $::notch_x}
  }
}

# scan chains: each traced from its scan_in port along SI pins, through buffers and the slices' own
# chains, to its scan_out port, within one clock domain and not ending on a synchronizer's first stage
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [single_input $inst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the next links of a chain on a net: {flop INST}, {block INST PIN} or {port NAME}
proc chain_links {net} {
  set links {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend links [list block $inst $pin]
      } elseif {[llength [single_input $inst]] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $links
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set domains [dict get {rae_slice {0 clk_core 1 clk_core} rae_quad {0 clk_core 1 clk_core 2 clk_core 3 clk_core
  4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_axi 9 clk_dl}} $design]
if {![llength $scan_flops]} {
  fail "no scan flops: the flops were not replaced, so no chain can be held"
} else {
  set on_chain {}
  set lengths {}
  dict for {chain domain} $domains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain has no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      set links [chain_links $net]
      if {[llength $links] != 1} {
        fail "chain $chain splits or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] ([llength $links] next links)"
        break
      }
      lassign [lindex $links 0] kind object pin
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $object"
        }
        break
      }
      if {$kind eq "block"} {
        set block_pin [string map {scan_in scan_out} $pin]
        set last "[$object getName]/$block_pin"
        set net [[$object findITerm $block_pin] getNet]
        continue
      }
      set last [$object getName]
      if {[dict exists $on_chain $last]} {
        fail "chain $chain runs through $last twice or joins another chain"
        break
      }
      dict set on_chain $last $chain
      incr length
      set flop_domain [clock_port [[$object findITerm CLK] getNet]]
      if {$flop_domain ne $domain} {
        fail "chain $chain of $domain takes $last of [expr {$flop_domain eq "" ? "no clock" : $flop_domain}]"
      }
      set net [[$object findITerm QN] getNet]
    }
    if {[string match *stage1* $last]} {
      fail "chain $chain ends on the synchronizer stage $last"
    }
    dict set lengths $chain $length
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
  }
  lappend notes "chains [join [lmap {chain length} $lengths {format %s:%s $chain $length}] { }]"
  set core_lengths {}
  dict for {chain length} $lengths {
    if {[dict get $domains $chain] eq "clk_core"} {
      lappend core_lengths $length
    }
  }
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$design eq "rae_slice" && $longest > 1.1 * $shortest + 2} {
    fail "clk_core chains are unbalanced: $shortest to $longest flops"
  }
}

foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan_check: [llength $failures] failures on $design"
}
puts "floorplan_check: $design holds its floorplan targets"
