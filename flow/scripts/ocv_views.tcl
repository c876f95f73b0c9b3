# The model writer ignores set_timing_derate, so a level's view is written twice in its corner's session,
# from the kit's libraries and from copies that hold the derates (flow/kit/ocv.py) read as -max and -min.
# view_merge.py keeps the check arcs of the second model and the delay arcs of the first.

# write_ocv_view VIEW SPEF WORK: writes VIEW for the loaded level and corner, with its work files in WORK
proc write_ocv_view {view spef work} {
  global design corner hard_blocks out
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set kit_ocv $::env(KIT_OCV)
  file delete -force $work
  file mkdir $work
  write_timing_model -library_name ${design}_$corner -cell_name $design $work/nominal.lib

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
  file delete $work/late.spef $work/early.spef
  puts [exec $python flow/scripts/view_merge.py $work/nominal.lib $work/derated.lib $view]
}
