source /opt/signoff/sdc.tcl

# test clocks, one on every clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_dl -period 10000 [get_ports clk_dl]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan enable high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# The slices' views carry the slice's own on-chip variation in their check arcs, their setup arcs are
# tables over the edges at the data pin and at clk_core, and their clock-to-output arcs tables over the edge
# at clk_core and the load (flow/scripts/ocv_views.tcl), so the slices' clock pins take the clock's own
# uncertainty. One part stays out of the views and is added here, as each view's header prescribes: a
# clock-to-output arc holds the latest path to its output, which reads about 5% longer than the earliest,
# so the views' early delays take a 10% derate.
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

# clk_core ports, quiet but for chains 0 to 7
set outside [at_mean_arrival clk_core]

set core_inputs [get_ports -filter "direction == input" {sl* tkn_*}]
set core_outputs [get_ports -filter "direction == output" {sl* tkn_*}]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set core_chains {0 1 2 3 4 5 6 7}
foreach chain $core_chains {
  set_input_delay {*}$outside -max 2500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# clk_axi ports, quiet but for chain 8
set outside [at_mean_arrival clk_axi]

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 2500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 2500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set_input_delay {*}$outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# clk_dl ports, quiet but for chain 9
set outside [at_mean_arrival clk_dl]

set link_inputs [get_ports -filter "direction == input" dl_*]
set link_outputs [get_ports -filter "direction == output" dl_*]
set_input_delay {*}$outside -max 2500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 2500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

set_input_delay {*}$outside -max 2500 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]

# static and asynchronous inputs

# cfg_quad_id is held constant while rst_core_n is high, so its paths need only settle within a test cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_quad_id*]
# cfg_quad_id does not change while the registers that read it run, so it has no hold check
set_false_path -hold -from [get_ports cfg_quad_id*]

# rst_core_n enters only its two-stage reset synchronizer, so it is bounded to one test period and not held
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n enters only its two-stage reset synchronizer, so it is bounded to one test period and not held
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_axi_n]
# rst_axi_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_axi_n]

# rst_dl_n enters only its two-stage reset synchronizer, so it is bounded to one test period and not held
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_dl_n]
# rst_dl_n is asynchronous and its synchronizer absorbs any hold miss
set_false_path -hold -from [get_ports rst_dl_n]

# clock domain crossings
# The test clocks come from separate ports and no chain crosses between them. The functional crossings
# keep their synchronizers in this mode, so they keep one test period as their bound and no hold check.

# register requests and write data, clk_axi to clk_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_core]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]

# register acknowledgements and read data, clk_core to clk_axi
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_axi]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]

# replay buffer pointers and the core reset, clk_core to clk_dl
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dl]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dl]

# receive FIFO pointers and words, link status and counters, clk_dl to clk_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_dl] -to [get_clocks clk_core]
# synchronized crossing, no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_dl] -to [get_clocks clk_core]
