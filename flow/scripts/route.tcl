set repair_mode [expr {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : "incremental"}]
set load_from $::env(OUT)/[expr {$repair_mode eq "repaired" ? "route_repaired.odb" : "cts.odb"}]
source flow/scripts/load_corners.tcl
set top_layer [lindex [split $routing_layers -] 1]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
set_wire_rc -clock -layer M5
foreach base {XOR2x1 XOR2x2 XOR2xp5 XNOR2x1 XNOR2x2 XNOR2xp5 HAxp5} {
  set_dont_use ${base}_ASAP7_75t_R
}

# Port budgets refer to the register nearest the mean clock arrival, which only wire parasitics place
# right, so the constraints follow an estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

set setup_margin 10
set hold_margin 15

# Incremental global routing can drive an edge's usage below zero when the resizer undoes a move
# (GRT-0228 at the quad's first setup move in run 036). flow/scripts/route.sh then runs the stage again in
# two sessions: ROUTE_REPAIR=placement repairs on placement parasitics and writes route_repaired.odb, and
# ROUTE_REPAIR=repaired takes that database through the whole stage, whose repair then has less to do.
# Routing in the same session as the repair left the estimator refusing the long-net buffering (EST-0104).
if {$repair_mode eq "placement"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  write_db $out/route_repaired.odb
  exit
}

# Global route, which stops on any overflow. The detailed router's pin access is left to detailed routing:
# computed here, every repair move that the resizer undoes updates it, which crashed at the top.
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair against the routed estimate, rerouting only what moved
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

# loads that the resizer leaves over their slew limit get buffers of their own (flow/scripts/long_nets.tcl)
source flow/scripts/long_nets.tcl
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set added [long_net_buffers $out/route_slew_$round.txt]
  if {$added} {
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  puts "route: round $round of long-net buffering, $added buffers"
  if {!$added} {
    break
  }
  global_connect
  estimate_parasitics -global_routing
}
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the global route's parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? min($::env(ROUTE_THREADS), 12) : $::env(NUM_THREADS)}]
set_thread_count $threads
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"
if {$violations} {
  write_db $out/route_failed.odb
  error "route: $violations violations left after detailed routing, database in $out/route_failed.odb"
}

write_db $out/route.odb
