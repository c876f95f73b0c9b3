# synthesis
set rtl_dirs {rtl/common rtl/quad}
set parameters {}
set macros {fakeregfile_64x64 fakeregfile_128x64}
# the slice's arrays, read only so that the common wrappers elaborate around the black box
set elaboration_macros {fakeram_256x64}
# the slices are hardened: a black box from their timing model, never flattened into the quad
set hard_blocks {rae_slice}
set cell_vts {LVT RVT SLVT}
set flop_vt LVT
set clock_period 1250

# floorplan
# The slices stand 5 um inside the outer edges, which leaves room for the port buffers. The AXI4-Lite channel
# is 12 um for its 102 pins on M3 and M5, and the channel between the rows 10 um. The elbow, 89 um high,
# holds the top's 3,200 um2 of placed cells and both register files (515 um2) at about 52% with 80 um of width.
set core_margin 1.08
set edge_margin 5.0
set axi_channel 12.0
set row_channel 10.0
set elbow_width 80.0
set macro_halo 1.08
set tap_distance 25

# power grid
set strap_pitch 5.4
set upper_pitch 10.8
set power_pitch 6.4
set slice_grid_halo 0.27
set bump_pitch 40.0
set bump_pad 16.0

# clock tree
# The tree's root nets get no double spacing at the quad. With it, the acquire queue's gated-clock root
# nets and the replay buffer's register file with its M6 straps left 38 to 57 M6 and via violations that
# detailed routing did not remove in 13 further iterations (runs 023 and 026). The builder's wire model
# does not depend on the rule, so the tree and its arrivals are built the same.
set clock_ndr none

# placement
set place_density 0.60
set routing_layers M2-M7
set setup_margin 0
