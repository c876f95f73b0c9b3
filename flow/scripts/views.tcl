set load_from $::env(OUT)/final.odb
source flow/scripts/load.tcl
source flow/scripts/ocv_views.tcl

# One corner a session, so that each view keeps its own clock-to-output. The SDC leaves out the port
# drivers here, which would otherwise be counted into every arc of the model. The parasitics come before
# the constraints, so that port budgets refer to the right register, and again after them for their loads.
read_spef $out/final.spef
set ::timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
read_spef $out/final.spef

# The hold and delay arcs are written for the slowest edge at clk_core that the quad delivers, which its own
# clock-pin check holds every slice to; the setup arcs are tables over that edge (ocv_views.tcl).
set_input_transition $clock_pin_transition [get_ports clk_core]

# the view's check arcs carry the slice's own on-chip variation, its delay arcs stay nominal (ocv_views.tcl)
file mkdir $out/abstract
write_ocv_view $out/abstract/${design}_$corner.lib $out/final.spef $out/abstract/ocv/$corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
report_clock_latency
