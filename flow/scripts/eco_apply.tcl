set load_from $::env(OUT)/route.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# the threshold swaps of the ECO's timing session, on the routed database as the router left it
set count 0
set list [open $out/eco_swaps.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name refused $master_name"
  }
  incr count
}
close $list
puts "eco_apply: $count swaps"
write_db $out/eco_swapped.odb
