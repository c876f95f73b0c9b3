set reports $::env(REPORTS)

# cells, macros and both levels' netlists, linked flat at the top
suppress_msg 1212
foreach lib [split [string trim [read [open $::env(LIBERTY)]]] "\n"] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design rae_quad

# The flat SPEF joins each net that crosses a slice's edge into one network. It is read again after the
# SDC, because the timer keeps each net's reduced model from the first arrival that the SDC asks for and a
# later set_load does not reach it.
read_spef $::env(SPEF)

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source $::env(SDC)

# The top's SDC sees each slice as a block with its own view, so it cannot name the slices' array
# macros. They have a typical view only and take the same derate here as in the slice's SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# reports
report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# A driver without parasitics counts only if it has a load (unused ports and macro outputs are listed
# too). Every partly annotated driver counts, because the flat SPEF leaves no net split at a slice's edge.
proc loaded_unannotated {file} {
  set listing 0
  set found {}
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listing 0
    }
    if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} {
      lappend found $name
    }
  }
  return $found
}
set unannotated [loaded_unannotated $reports/annotation.txt]
puts "FLAT unannotated [llength $unannotated] [lrange $unannotated 0 4]"
if {[regexp {Found (\d+) partially unannotated} [read [open $reports/annotation.txt]] -> partial]} {
  puts "FLAT partial $partial"
}
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 4 -sort_by_slack -digits 1 > $reports/slice_boundary_paths.txt

puts "FLAT instances [llength [get_cells -hierarchical *]]"
puts "FLAT ports_setup [worst_slack -max]"
puts "FLAT ports_hold [worst_slack -min]"

# Port budgets refer to the register nearest the mean clock arrival, and that mean moves when the slices'
# own registers join it, as they do here. Sign-off judges the ports on the quad with the slice's views, so
# paths from and to ports are reported above and judged only there.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold_paths_registers.txt
puts "FLAT setup [worst_slack -max] [total_negative_slack -max]"
puts "FLAT hold [worst_slack -min] [total_negative_slack -min]"
puts "FLAT per_ns [sta::time_sta_ui 1e-9]"
