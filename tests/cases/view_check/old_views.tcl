# plain write_timing_model without the level's on-chip variation, the quad through the old-style slice views
set design $::env(LEVEL)
set kit $::env(KIT)
set out $::env(OUT)
set corner $::env(CORNER)
source flow/levels/$design.tcl
read_db $out/final.odb
suppress_message STA 1212
foreach lib [split [string trim [read [open $kit/lib/$corner.list]]] "\n"] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty $::env(SLICE_VIEWS)/${block}_$corner.lib
}
source $kit/tech/setRC.tcl
read_spef $out/final.spef
set ::timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
read_spef $out/final.spef
if {[info exists clock_pin_transition]} {
  set_input_transition $clock_pin_transition [get_ports clk_core]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW)
