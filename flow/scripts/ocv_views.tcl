# The model writer ignores set_timing_derate, so a level's view is written in its corner's session from the
# kit's libraries and from copies that hold the derates (flow/kit/ocv.py) read as -max and -min.
# view_merge.py keeps the check arcs of the derated models and the delay arcs of the nominal ones.
#
# The writer's arcs are taken at the edges set on the ports when it runs: its check arcs are scalars, and its
# clock-to-output arcs are tables over the load alone. A setup arc grows by about 0.3 ps for each ps of a
# slower edge at the data pin and shrinks as much for a slower edge at the clock pin, and a clock-to-output
# arc grows by about 0.2 ps for each ps of a slower clock edge. So the derated model is written once more at
# each point of a grid of edges at the data inputs and at the clock inputs, the nominal model at each of the
# clock edges, and view_merge.py makes each setup arc a table over the two edges and each clock-to-output arc
# a table over the clock edge and the load, which the reader looks up at the edges that it delivers. The hold
# arcs stay the scalars of the model written at the level's own edges: the sharpest data edge and, at the
# slice, the slowest clock edge that the quad delivers, which bounds them.

# edges in ps, at the data inputs and at the clock inputs, at which the setup arcs are tabulated; the
# clock-to-output arcs are tabulated at the same clock edges
set setup_data_edges {0 20 40 80 160}
set setup_clock_edges {0 20 40}

# write_ocv_view VIEW SPEF WORK: writes VIEW for the loaded level and corner, with its work files in WORK
proc write_ocv_view {view spef work} {
  global design corner hard_blocks out setup_data_edges setup_clock_edges
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set kit_ocv $::env(KIT_OCV)
  file delete -force $work
  file mkdir $work
  write_timing_model -library_name ${design}_$corner -cell_name $design $work/nominal.lib

  # the clock inputs are the ports that clocks are defined on, the data inputs every other input
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set clock_ports [get_ports [lsort -unique $clock_names]]
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend data_ports $port
    }
  }
  set level_clock_edge [expr {[info exists ::clock_pin_transition] ? $::clock_pin_transition : 0}]
  puts "write_ocv_view: clock-to-output arcs over [llength $setup_clock_edges] edges at [llength $clock_ports] clock inputs"
  set models {}
  foreach clock_edge $setup_clock_edges {
    set_input_transition $clock_edge $clock_ports
    set model $work/delay_${clock_edge}.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    lappend models delay $clock_edge $model
  }
  set_input_transition $level_clock_edge $clock_ports

  puts [exec $python flow/kit/ocv.py spef $spef $work]
  foreach block $hard_blocks {
    puts [exec $python flow/kit/ocv.py view [file dirname $out]/$block/abstract/${block}_$corner.lib $work/blocks]
  }
  # libraries of the same names as the loaded ones, so the reader warns once for each
  suppress_message STA 1140
  foreach {side min_max} {late -max early -min} {
    foreach lib [split [string trim [read [open $kit_ocv/$side/$corner.list]]] "\n"] {
      read_liberty $min_max $lib
    }
    foreach block $hard_blocks {
      read_liberty $min_max $work/blocks/$side/${block}_$corner.lib
    }
  }
  unsuppress_message STA 1140
  read_spef -max $work/late.spef
  read_spef -min $work/early.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $work/derated.lib

  puts "write_ocv_view: setup arcs over [llength $setup_data_edges] edges at [llength $data_ports] data inputs\
    and [llength $setup_clock_edges] at [llength $clock_ports] clock inputs"
  foreach clock_edge $setup_clock_edges {
    foreach data_edge $setup_data_edges {
      set_input_transition $clock_edge $clock_ports
      set_input_transition $data_edge $data_ports
      set model $work/setup_${data_edge}_${clock_edge}.lib
      write_timing_model -library_name ${design}_$corner -cell_name $design $model
      lappend models setup $data_edge $clock_edge $model
    }
  }
  # the level's own edges again, as the session set them before (views.tcl)
  set_input_transition $level_clock_edge $clock_ports
  set_input_transition 0 $data_ports
  file delete $work/late.spef $work/early.spef
  puts [exec $python flow/scripts/view_merge.py $work/nominal.lib $work/derated.lib $view {*}$models]
}
