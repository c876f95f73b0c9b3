# synthesis
set rtl_dirs {rtl/common rtl/slice}
set parameters {}
set macros {fakeram_256x64}
set elaboration_macros {}
set hard_blocks {}
set cell_vts {LVT RVT SLVT}
set flop_vt LVT
set clock_period 1250

# floorplan
# The outline holds 52% of the routed slice. The first synthesis at RELEASE_SLOTS 32 gave 2,478 um2 of cells,
# scan replacement adds 247 um2 and placement repair about 90, and the clock tree and hold repair about 3% more,
# so with the four macros' 2,809 um2 and the taps about 5,730 um2 stand in the core. A 1.5:1 die with 1.08 um
# margins, whole rows, and a width on the 0.432 um grid that both the sites and the M5 tracks divide (so
# mirrored copies keep their pins on track) is then 131.328 x 87.48 um, whose core of 11,021 um2 holds 52%.
set die_width 131.328
set die_height 87.48
set core_margin 1.08
# the channels stay under 12 um once the macros snap to the site grid
set channel_width 11.94
set macro_halo 1.08
set pin_layer M5
set south_pins {wn_* rel_* rst_n scan_en scan_in* scan_out* wbk_* wb_*}
set north_pins {clk_core tok_*}
set tap_distance 25

# power grid
set strap_pitch 5.4

# placement
set place_density 0.60
set routing_layers M2-M6
set setup_margin 0

# ECO on the routed database
# Hold inside the slice reads 4 to 6 ps worse in flat timing at the quad than in the slice's own sign-off,
# so the slice's ECO repairs hold under 6 ps, to 9 ps.
set eco_hold_floor 6.0
set eco_hold_margin 9.0

# timing views
# the edge at clk_core that the quad delivers, in ps, and at which the views are written
set clock_pin_transition 35
