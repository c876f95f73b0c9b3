set load_from $::env(OUT)/route.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]

# Extraction does not annotate the timer, so the parasitics are read before the constraints, which pick
# each port budget's reference register by its arrival, and again after them for the ports' loads.
extract_parasitics -ext_model_file $kit/tech/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco.spef
}

# Setup is closed by threshold swaps alone, which keep every footprint and pin, so the routing stands.
# The resizer leaves out the clock-gating checks that the timer infers on the gates' enables, and these
# are the paths that reach this stage. A swap goes from RVT to LVT and from LVT to SLVT.
set setup_target 5.0
set max_rounds 6

proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# cells on the data paths of a report, between the startpoint's own pins and the endpoint's
proc data_path_cells {report_file} {
  set cells {}
  set start ""
  set end ""
  set in_data 0
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set in_data 0
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    } elseif {[string match "*data arrival time*" $line]} {
      set in_data -1
    } elseif {$in_data >= 0 && [regexp {[v^] (\S+) \((\S+)\)\s*$} $line -> pin cell]} {
      if {$cell eq "in"} {
        set in_data 1
      } elseif {[regexp {^(.*)/([^/]+)$} $pin -> instance pin_name]} {
        if {$instance eq $start} {
          set in_data 1
        } elseif {$in_data && $instance ne $end} {
          lappend cells $instance
        }
      }
    }
  }
  close $file
  return [lsort -unique $cells]
}

proc worst {path_delay corner} {
  return [worst_slack -$path_delay -corner $corner]
}

foreach inst [$block getInsts] {
  set original([$inst getName]) [[$inst getMaster] getName]
}
set hold_before [expr {min([worst min SS], [worst min FF])}]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps" [worst max SS] $hold_before]
set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  report_checks -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target > $out/eco_paths_$round.txt
  set candidates {}
  foreach name [data_path_cells $out/eco_paths_$round.txt] {
    set inst [find_inst $block $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: no instance $name in the database"
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set faster [faster_master [$master getName]]
    if {$faster ne ""} {
      lappend candidates $name $faster
    }
  }
  if {![llength $candidates]} {
    break
  }
  foreach {name faster} $candidates {
    replace_cell [get_cells $name] $faster
    incr swapped
  }
  puts [format "eco: round %d, %d swaps, setup %.1f ps at SS" $round [expr {[llength $candidates] / 2}] [worst max SS]]
}

set setup_after [worst max SS]
set hold_after [expr {min([worst min SS], [worst min FF])}]
puts [format "eco: after %d swaps, setup %.1f ps at SS, hold %.1f ps" $swapped $setup_after $hold_after]
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -digits 1 > $out/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/eco_hold.txt

# A swap only speeds a path up, so hold can only lose, and the stage fails rather than hand on a new miss.
# Extraction rewrites the routed wires and drops the router's patches, so the swaps are written out and
# applied to the routed database in a session of its own.
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "eco: hold fell to $hold_after ps"
}
set list [open $out/eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[info exists original([$inst getName])] && $original([$inst getName]) ne [[$inst getMaster] getName]} {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $list
