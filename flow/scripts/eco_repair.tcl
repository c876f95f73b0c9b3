set load_from $::env(OUT)/eco_swapped.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set top_layer [lindex [split $routing_layers -] 1]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
set_wire_rc -clock -layer M5
foreach base {XOR2x1 XOR2x2 XOR2xp5 XNOR2x1 XNOR2x2 XNOR2xp5 HAxp5} {
  set_dont_use ${base}_ASAP7_75t_R
}

# The ECO's second part: what a threshold swap cannot mend on the routed database (slew, capacitance and
# hold), mended by buffers and sizing on the extracted parasitics, with the changed nets routed again.
# The stage repairs only what misses: a slew or capacitance over its Liberty limit, or hold under zero at
# either corner. Each rerouting costs the router about a full pass (record 009), so a level without a miss
# keeps its routing. Slew and capacitance are then repaired against the limits less 5%, and hold to 3 ps.
set slew_margin 5
set cap_margin 5
set hold_floor 0.0
set hold_margin 3.0
set hold_fallback_margin 12.0
if {[info exists eco_hold_floor]} {
  set hold_floor $eco_hold_floor
  set hold_margin $eco_hold_margin
}
# a test may raise the floor to make the stage repair and route on a database that misses nothing
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
  set hold_floor $::env(ECO_HOLD_FLOOR)
}

# Extraction rewrites the routed wires and drops the router's patches, so the repair reads the parasitics
# that the ECO's timing session extracted from the same wires, and extracts only after the database is written.
# The parasitics come before the constraints, which pick each port budget's register by its arrival.
proc time_with {spef} {
  global design
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_state {label} {
  puts [format "eco_repair: %s, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew and %d capacitance misses" \
    $label [worst_slack -max -corner SS] [worst_slack -min -corner SS] [worst_slack -min -corner FF] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

time_with $out/eco.spef
report_state "before"
set hold_before [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
set misses [electrical_misses]
if {$misses == 0 && $hold_before >= $hold_floor} {
  puts "eco_repair: nothing to repair"
  write_db $out/eco.odb
  exit 0
}
report_check_types -max_slew -max_capacitance -violators > $out/eco_repair_electrical_before.txt

set locked {}
# Every placed cell is locked while the new and resized cells are legalized, so only they move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before_master($name) [[$inst getMaster] getName]
  set before_location($name) [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {$misses > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {$hold_before < $hold_floor} {
  repair_timing -hold -hold_margin $hold_margin
}

# repair_timing can leave endpoints behind (RSZ-0064), the slices' input pins among them. Each endpoint
# under 12 ps gets the smallest hold buffer beside its pin, for up to three rounds, where its setup slack
# leaves room for one. Where such a buffer gives an input of a block hardened here (hard_blocks) an edge
# slower than 50 ps, a BUFx4 goes between it and the pin: the block's view has scalar check arcs, written
# for a sharp edge, and in run 039 a hold buffer that drove a slice's input pin of 8.5 fF alone gave it a
# 198 ps edge, at which the view's setup arc read 45 ps optimistic against flat timing (record 013).
# At a light pin the BUFx4 only costs setup: 40 ps at SS, which broke setup at wn_sectors in run 040.
set block_pin_edge 50.0
proc block_pin {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  return [expr {[lsearch -exact $::hard_blocks [[[$iterm getInst] getMaster] getName]] >= 0}]
}
set hold_buffers 0
set hold_drivers 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach corner {FF SS} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $hold_fallback_margin] {
      set pin [get_property $path endpoint]
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set placed 0
  foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if {$setup < 40.0} {
      puts "eco_repair: [get_full_name $pin] left, setup slack $setup ps"
      continue
    }
    lassign [sta::pin_location $pin] x y
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
      -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    if {[block_pin $pin] && [get_property $pin slew_max] > $block_pin_edge} {
      puts [format "eco_repair: %s gets a BUFx4 after its hold buffer, edge %.1f ps" [get_full_name $pin] \
        [get_property $pin slew_max]]
      insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
        -buffer_name eco_hold_drive_$hold_buffers -net_name eco_hold_drive_net_$hold_buffers
      incr hold_drivers
    }
    incr hold_buffers
    incr placed
  }
  if {!$placed} {
    break
  }
}
puts "eco_repair: $hold_buffers hold buffers put in front of endpoints that repair_timing left, $hold_drivers of them with a BUFx4 after them at a block's input"
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets to route again: every net on a cell that is new, resized or moved, and, since a new cell can
# take a neighbour's pin access, every net on a cell within a micron of one.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName] \
      || $before_location($name) ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set reach [ord::microns_to_dbu 1.0]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set nearby {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend nearby $inst
      break
    }
  }
}
set nets {}
foreach inst [concat $changed $nearby] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set nets [$net getName] $net
    }
  }
}

# pins that an earlier attempt's router found without access: their nets are routed again too
set extra 0
if {[info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)]} {
  foreach pin [split [string trim [read [open $::env(ECO_EXTRA_PINS)]]] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco_repair: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      incr extra
    }
  }
}
foreach {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "eco_repair: %d cells new, resized or moved, %d beside them, %d nets routed again (%d from earlier attempts)" \
  [llength $changed] [llength $nearby] [dict size $nets] $extra]
global_route -end_incremental -congestion_report_file $out/eco_repair_congestion.rpt

set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(NUM_THREADS)}]
set_thread_count $threads
file delete -force $out/eco_repair_drc.rpt
detailed_route -output_drc $out/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $out/eco_repair_drc.rpt]} {
  set report [open $out/eco_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco_repair: detailed route, $violations violations"
if {$violations} {
  write_db $out/eco_repair_failed.odb
  error "eco_repair: $violations violations left after detailed routing, database in $out/eco_repair_failed.odb"
}
write_db $out/eco.odb

# the repaired database timed again on its own extraction; sign-off judges it
extract_parasitics -ext_model_file $kit/tech/rcx_patterns.rules
write_spef $out/eco_repair_after.spef
time_with $out/eco_repair_after.spef
report_state "after"
report_check_types -max_slew -max_capacitance -violators > $out/eco_repair_electrical_after.txt
