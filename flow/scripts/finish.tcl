set load_from $::env(OUT)/eco.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]

# filler in every gap of every row, which the kit's rules need
# one filler of each threshold flavour, since a gap takes the implant of its neighbours
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + wide([$box getDX]) * [$box getDY]}]
  }
}
if {$cell_area != $row_area} {
  error "finish: cells cover [expr {$cell_area / 1e6}] of [expr {$row_area / 1e6}] dbu2 of rows"
}

# the router's patches live only in the database, so both views are written before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing with extracted parasitics at both corners
extract_parasitics -ext_model_file $kit/tech/rcx_patterns.rules
write_spef $out/final.spef

# Extraction does not annotate the timer, so the parasitics are read before the constraints, which pick
# each port budget's reference register by its arrival, and again after them for the ports' loads.
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/final_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/final_hold.txt

# Static drop, as an estimate before sign-off. A level whose grid ends on M9 is fed from bumps 40 um apart,
# VDD and VSS alternating in both directions from (20, 20) um. Each bump is a 16 um pad that lands on every
# M9 strap of its net beneath it, so it feeds points 1.6 um apart along those straps. The points are written
# out for sign-off as well. Any other level is fed over its supply pins.
# The kit gives M8 and M9 no resistance, which stops the analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set source_lines {}
foreach net {VDD VSS} parity {0 1} voltage {0.63 0.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  file delete $out/bumps_$net.loc
  if {![llength $straps]} {
    continue
  }
  set points {}
  set bumps 0
  set locations [open $out/bumps_$net.loc w]
  for {set x 20.0; set column 0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]; incr column} {
    for {set y 20.0; set row 0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]; incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set landed 0
      foreach strap $straps {
        lassign $strap left right bottom top
        if {$left < $x - $bump_pad / 2 || $right > $x + $bump_pad / 2} {
          continue
        }
        set strap_x [expr {($left + $right) / 2}]
        for {set point_y [expr {$y - $bump_pad / 2 + 0.8}]} {$point_y < $y + $bump_pad / 2} {set point_y [expr {$point_y + 1.6}]} {
          if {$point_y - 0.8 >= $bottom && $point_y + 0.8 <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            puts $locations [format {%.3f, %.3f, 1.6, %.2f} $strap_x $point_y $voltage]
            set landed 1
          }
        }
      }
      incr bumps $landed
    }
  }
  close $locations
  lappend source_lines "sources.$net = \[[join $points {, }]\]"
  puts "$net: $bumps bumps, [llength $points] points"
}
if {[llength $source_lines]} {
  set sources [open $out/power_sources.toml w]
  puts $sources "\[power\]\n[join $source_lines \n]"
  close $sources
}
foreach net {VDD VSS} {
  set source_args {}
  if {[file exists $out/bumps_$net.loc]} {
    set source_args [list -vsrc $out/bumps_$net.loc]
  }
  analyze_power_grid -net $net -corner SS {*}$source_args -voltage_file $out/ir_$net.csv
}
