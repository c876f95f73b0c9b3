add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails on M1 and M2 and straps on M5 and M6 as in the slices, M7 across the die, M8 and M9 for power
# only. The M9 straps are the supply pins, under the bumps. M8 and M9 are as dense as their 1 um spacing
# rule for wide metal allows, because M9 spreads each bump's current over the die.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $power_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $power_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 straps need more cut spacing than pdngen's default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the same holds between M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' M6 straps are their supply pins, taken up by M7 straps of their own. Their grid keeps a
# smaller halo than the rows do, so that the top's M5 straps also reach the rail of the row next to a slice.
define_pdn_grid -name slices -macro -cells rae_slice -halo "$slice_grid_halo $slice_grid_halo $slice_grid_halo $slice_grid_halo"
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.32 -pitch $upper_pitch -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# The register files' supply pins are M4 bars across the macro. Their own M5 and M6 straps, at 2.16 um,
# take the current of 2 mW in 8 um of width up to M7.
define_pdn_grid -name files -macro -cells $macros -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}
add_pdn_connect -grid files -layers {M6 M7} -cut_pitch 0.078
