# Partition tmu_part: layout settings

# outline
# The height is set by the 2,015 spine-edge pins, the width by the routed
# cell area at 54% utilization, beside the banks and their keep-outs (derived
# in the flow document): run 010 filled 64.7% of the rows of a 51.84 um wide
# outline once routed and asked for about 59.8 um. Both are multiples of
# 2.16 um (rows and M4) and 1.728 um (sites, M3, M5 and M7).
set die_width 60.48
set die_height 120.96
set die_margin 0.54
set site_width 0.054
set row_height 0.27
set target_utilization 54

# tile banks
# Banks 0 and 1 stand on the west edge with their pins to the east. Banks 2 and
# 3 stand back to back on the north edge, so bank 2 faces bank 0 across a
# channel and bank 3 faces the logic. Bank heights are snapped to the 2.16 um
# grid on which rows and M4 tracks meet, so every bank pin lies on a track.
set bank_master fakeregfile_128x64
set bank_channel 14.04
set bank_grid 2.16
set bank_halo_x 1.08
set bank_halo_y 0.54
set bank_orientations {R0 MY}

# power grid: straps on M5 and M6 over the core, denser M5 over each bank
set core_strap_pitch 5.4
set m5_strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# The M5 pairs stand 2.7 um in from each side of the 59.4 um core, which is
# eleven pitches wide. From 0.3 um the last pair stood 5.1 um from the
# spine edge, and the rails out to the port buffers there dropped 0.638%
# against 0.6% (run 017).
set m5_strap_offset 2.7
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
set bank_strap_pitch 1.8

# pins
# Spine-edge pins sit on every second M4 and M6 track, clear of the M6 straps;
# the ring pins take the south end, next to the centre channel. Channel-edge
# pins sit on every second M5 track: scan at the west end, clock, reset and
# position in the middle.
set spine_pin_layers {M4 M6}
set channel_pin_layer M5
set pin_track_step 2
set pin_corner_margin 0.5
set ring_gap 0.5
set scan_start 1.0

# routing and supply layers
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set top_layer M6

# taps
set tap_distance 25

# placement
set place_density 0.62

# scan chains, stitched by location after global placement
set scan_chains 20
set scan_chain_limit 250

# clock tree
# The banks' clock pins are hung on the register tree after it is built.
# Clock wires are estimated on M5, where the tree is routed. LVT buffers
# take the insertion from about 260 to 200 ps, and with it the part of the
# 5% derates that input and scan paths see as hold skew. The slew aim at SS
# keeps the clock pins within 60 ps at TT.
set bank_clock_terms {rclk wclk}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60

# timing repair behind the tree, in ps
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so
# hold is repaired to 6 ps.
set setup_margin 10
set hold_margin 6
set hold_cells {HB*_ASAP7_75t_*}

# routing
# M5 is kept off each bank's pin edge, from the pins to the bank's own M4
# obstruction (0.1 um in) and 0.3 um out into the keep-out.
set bank_access_layer M5
set bank_pin_depth 0.1
set bank_access_band 0.3
# Global routing keeps the full capacity of every layer. The vertical layers
# carry most (M3 58%, M5 56% of their tracks), and the platform's flat cut of
# 0.25 left 5,368 tracks of overflow on them; halving M2 alone moved its
# demand to M4 and M6 without overflow but gave detailed routing more to
# mend, not less.
set route_layer_adjustments {M2-M6 0.0}
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# slew and load kept in hand on the global routes, in percent of the limits
set route_slew_margin 20
set route_cap_margin 20
