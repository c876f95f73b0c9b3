set load_from $::env(OUT)/final.odb
source flow/scripts/load.tcl
set handoff $::env(HANDOFF)
set work $::env(WORK)
file mkdir $handoff $work

# netlists
# The physical netlist keeps taps, fill and decap and the supply connections for LVS. The other one
# leaves the physical cells out, as simulation and timing expect.
if {$::env(VIEWS) eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd $handoff/${design}_physical.v
  write_verilog -remove_cells $physical $handoff/$design.v
  exit
}

# timing model, one corner a session, written as views.tcl writes the slice's: check arcs with the level's
# on-chip variation, delay arcs nominal, the slices read through views with their delay arcs derated
source flow/scripts/ocv_views.tcl
read_spef $out/final.spef
set ::timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
read_spef $out/final.spef
write_ocv_view $handoff/${design}_$corner.lib $out/final.spef $work/ocv/$corner
if {$corner ne "SS"} {
  exit
}

# abstract, before lef_outline.py cuts the notch out of it
write_abstract_lef -bloat_occupied_layers $work/$design.lef

# The notch is a hard placement blockage over a corner of the die. Its corners are written relative to the
# die's lower left, as the LEF gives them.
set block [ord::get_db_block]
set die [$block getDieArea]
set notches [open $work/$design.notch w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  if {([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]) && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
    puts $notches [format "%s %s %s %s" \
      [ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] \
      [ord::dbu_to_microns [expr {[$box xMax] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMax] - [$die yMin]}]]]
  }
}
close $notches
