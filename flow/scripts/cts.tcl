set load_from $::env(OUT)/spares.odb
source flow/scripts/load_corners.tcl
read_sdc constraints/$design.sdc
set block [ord::get_db_block]
set top_layer [lindex [split $routing_layers -] 1]
set_routing_layers -signal $routing_layers -clock M4-$top_layer

# The kit's RVT XOR, XNOR and half adder cells have other timing groups at FF than at SS, so a session with
# both corners would time them at FF with their SS arcs. Their LVT twins agree at every corner.
set mismatched {XOR2x1 XOR2x2 XOR2xp5 XNOR2x1 XNOR2x2 XNOR2xp5 HAxp5}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_R$} $master -> base] && $base in $mismatched} {
    replace_cell [$inst getName] ${base}_ASAP7_75t_L
  }
}
foreach base $mismatched {
  set_dont_use ${base}_ASAP7_75t_R
}

# Scan enable is constant under the functional constraints, so placement gave it neither a port buffer
# nor a tree. Both are built here with the case lifted, before the clock tree takes its place.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer
estimate_parasitics -placement
repair_design

# the tree is routed on M4 and above, so it is estimated with M5's resistance and not the kit's average
set_wire_rc -clock -layer M5

# Memory clock pins leave the clock net while the tree is built. The builder would otherwise give them a
# tree of their own, clocked well ahead of the registers that drive their inputs.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $hard_blocks} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      lappend memory_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# tree
# A level may set clock_ndr to the builder's -apply_ndr strategy; without it the builder's default stands.
set ndr_args {}
if {[info exists clock_ndr]} {
  set ndr_args [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$ndr_args
estimate_parasitics -placement

# Each memory clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf
# buffer of the register tree, so the memory is clocked with the registers around it. On a leaf net itself
# the long wire to the pin would slow the clock edges of that leaf's registers too. The pin loads 25 fF,
# so a BUFx4 there came 30 ps behind the leaf buffers at SS, and a BUFx12 is used.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {CKINV*} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } elseif {[string match {DFF*} $master] || [string match {SDF*} $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set index 0
foreach {iterm root} $memory_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [lsort -unique [leaf_nets $root]] {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_memory_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$feed getName],\
    beside leaf [$best getName]"
  incr index
}
# Registers far from their leaf buffer get a buffer of their own. The builder's clusters can take a register
# 60 um away from the rest of its leaf, and that wire alone slows its clock edge past the 60 ps limit at TT.
# The new buffer stands among the far registers, fed from the net that feeds their leaf buffer, so their
# clock arrives with that leaf's.
set far_sink 50.0
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set feed [[[$driver getInst] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_sink} {
      dict lappend far_groups [$feed getName] $iterm
    }
  }
}
set index 0
dict for {feed_name iterms} $far_groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_far_$index]
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_far_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed_name]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $sum_x / [llength $iterms]) + abs($y - $sum_y / [llength $iterms])}]]
    if {$distance > $far_sink} {
      error "cts: [[$iterm getInst] getName] stands $distance um from the buffer for far registers of $feed_name"
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "far registers: [llength $iterms] from $feed_name on [$net getName]"
  incr index
}

# Each slice's clock pin gets a buffer of its own beside it, on the net of the builder's leaf that drove the
# pin. The builder hangs the slices on leaves up to 128 um away, and the slow edge at the pin delays the
# slice's own tree, which its timing view leaves out. The tree above stays as the builder balanced it.
set index 0
set slice_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  set feed [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_slice_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_slice_$index]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend slice_buffers $buffer $iterm
  puts "slice clock [$inst getName]/clk_core from [$feed getName] through [$buffer getName]"
  incr index
}

# The slices' registers are clocked with the top's own registers, from whose mean arrival the port budgets
# count. The slice's own budgets allow 30 ps between the two means, so each pin buffer gets delay buffers in
# front of it, beside the pin, until its pin arrival and the slice's mean inner insertion delay come within
# 30 ps of the top's mean.
if {[llength $slice_buffers]} {
  set lib_text [read [open [file dirname $out]/rae_slice/abstract/rae_slice_SS.lib]]
  foreach kind {min max} {
    if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $lib_text -> insertion($kind)]} {
      error "cts: no ${kind}_clock_tree_path in the slice's slow view"
    }
  }
  set inner_insertion [expr {($insertion(min) + $insertion(max)) / 2}]
  set top_arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set pin_target [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals] - $inner_insertion}]

  set delay_index 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach {buffer iterm} $slice_buffers {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]
      if {$arrival < $pin_target - 30} {
        lappend short $buffer
      }
    }
    if {![llength $short]} {
      break
    }
    foreach buffer $short {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_slice_delay_$delay_index]
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_slice_delay_$delay_index]
      $net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $input connect $net
      incr delay_index
    }
  }
  if {$round == 12} {
    error "cts: the slices' clock pins stay short of $pin_target ps"
  }
  foreach {buffer iterm} $slice_buffers {
    set pin [get_pins [[$iterm getInst] getName]/clk_core]
    puts [format "slice clock %s: arrival %.1f ps for a target of %.1f (top's mean less %.1f inside), transition %.1f ps" \
      [[$iterm getInst] getName] [get_property $pin arrival_max_rise] $pin_target $inner_insertion \
      [get_property $pin slew_max_rise]]
  }
  puts "slice clock: $delay_index delay buffers"
}

estimate_parasitics -placement
report_clock_skew

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement

# setup at SS and hold at FF, with margins for the extracted parasitics of sign-off
set setup_margin 10
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# With the slices clocked later, the first pass stops (RSZ-0064) with a few input paths into the acquire
# queue still short; a second pass, from the resized netlist, repairs them (run 018).
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

# reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/cts_hold.txt
