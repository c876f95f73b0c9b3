source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
create_clock -name clk_dl -period 1111 [get_ports clk_dl]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds scan enable low, which also opens every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# The slices' views carry the slice's own on-chip variation in their check arcs, their setup arcs are
# tables over the edges at the data pin and at clk_core, and their clock-to-output arcs tables over the edge
# at clk_core and the load (flow/scripts/ocv_views.tcl), so the slices' clock pins take the clock's own
# uncertainty, which the view check reads here. One part stays out of the views and is added here, as each
# view's header prescribes: a clock-to-output arc holds the latest path to its output, which reads about 5%
# longer than the earliest, so the views' early delays take a 10% derate.
# Flat timing, which derates the slices' own cells, has no slice cells of this name.
if {[llength [get_lib_cells -quiet */rae_slice]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rae_slice]
  set_clock_uncertainty -setup 38 [get_pins u_slice*/clk_core]
  set_clock_uncertainty -hold 8 [get_pins u_slice*/clk_core]
}

# port environment
# the timing model is written without input drivers, which the chip's own netlist provides
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# clk_core ports
set outside [at_mean_arrival clk_core]

set slice_inputs [get_ports -filter "direction == input" sl*]
set slice_outputs [get_ports -filter "direction == output" sl*]
set_input_delay {*}$outside -max 500 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

set token_inputs [get_ports -filter "direction == input" tkn_*]
set token_outputs [get_ports -filter "direction == output" tkn_*]
set_input_delay {*}$outside -max 625 $token_inputs
set_input_delay {*}$outside -min 0 $token_inputs
set_output_delay {*}$outside -max 625 $token_outputs
set_output_delay {*}$outside -min 0 $token_outputs

# scan chains 0 to 7 run through the slices in clk_core, chain 8 is in clk_axi and chain 9 in clk_dl
set core_chains {0 1 2 3 4 5 6 7}
foreach chain $core_chains {
  set_input_delay {*}$outside -max 625 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 625 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# clk_axi ports
set outside [at_mean_arrival clk_axi]

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 1125 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1125 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set_input_delay {*}$outside -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# clk_dl ports
set outside [at_mean_arrival clk_dl]

set link_inputs [get_ports -filter "direction == input" dl_*]
set link_outputs [get_ports -filter "direction == output" dl_*]
set_input_delay {*}$outside -max 610 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 610 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

set_input_delay {*}$outside -max 555 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 555 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]

# static and asynchronous inputs

# cfg_quad_id is held constant while rst_core_n is high, so its paths need only settle within a cycle of the reset's end
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_quad_id*]
# cfg_quad_id does not change while the registers that read it run, so it has no hold check
set_false_path -hold -from [get_ports cfg_quad_id*]

# rst_core_n enters only its two-stage reset synchronizer, so it is bounded to one core period and not held
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n enters only its two-stage reset synchronizer, so it is bounded to one core period and not held
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_axi_n]
# rst_axi_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_axi_n]

# rst_dl_n enters only its two-stage reset synchronizer, so it is bounded to one link period and not held
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_dl_n]
# rst_dl_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_dl_n]

# clock domain crossings
# Every crossing enters a two-stage synchronizer or is held data qualified by one, so each path is bounded
# to the shorter period of its two clocks, which keeps Gray-coded bits within one cycle of each other.

# register requests and write data, clk_axi to clk_core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_core]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]

# register acknowledgements and read data, clk_core to clk_axi
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_axi]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]

# replay buffer pointers and the core reset, clk_core to clk_dl
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dl]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dl]

# receive FIFO pointers and words, link status and counters, clk_dl to clk_core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_dl] -to [get_clocks clk_core]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_dl] -to [get_clocks clk_core]
