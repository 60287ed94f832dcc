# Top tmu: layout settings

# partitions
# Ring order goes north-west, north-east, south-east, south-west. Every copy
# is turned so that its spine edge (east in R0) and channel edge (south in R0)
# face the spine and the centre channel.
set part_master tmu_part
set part_places {
  u_part0 {west north R0}
  u_part1 {east north MY}
  u_part2 {east south R180}
  u_part3 {west south MX}
}

# outline
# The die is built round the partition's own size, read from its abstract.
# The spine is sized by the wires that cross its middle, at two vertical
# tracks a wire on M3, M5 and M7, which leaves room for supply straps and
# vias. Its width is a whole number of steps at which the site width and the
# vertical pitches meet. The centre channel is the largest whole number of
# steps within the 12 um channel limit at which the row height and the M4 and
# M6 pitches meet, so the die is a whole number of rows and the north copies
# keep their pins on the horizontal tracks.
set crossing_layers {M3 M5 M7}
set tracks_per_wire 2
set spine_step_layers {M3 M5 M7}
# Two steps more than the crossing wires need: at exactly two tracks a
# wire, the detailed route left 825 violations (run 018) and ended near 30
# (run 019), most within 10 um of the spine's edges.
set spine_extra_steps 2
set channel_limit 12.0
set channel_step_layers {M4 M6}
# A strip of eight rows above the north copies lets the north bar run on M6
# out over the copies' spine-side strips, where it climbs to the M7 legs. The
# partition's abstract blocks M6 over its whole outline, and M7 runs only
# upright, so without the strip an M6 bar in the spine has no way onto an M7
# track over a copy (run 014 and 016: the router took the legs down the spine
# on M5 and M3).
set north_strip 2.16
set site asap7sc7p5t

# north and south registers
# Modules whose registers, with the logic in front of them, stand in a band
# along the north or south edge of the spine. They also tell which end of the
# spine a wire to a partition comes from. The bands are filled to 30% only,
# because each coarse rotator sends every group across the spine's width and
# needs the horizontal tracks of a deeper band.
set north_modules {u_core_port u_front_end}
set south_modules {u_acc_port}
set band_utilization 0.30

# Port registers of the core interface in a strip of their own along the
# north edge: "outputs", "inputs" or both name which. Empty, no strip is
# made and the port registers stand in the north band.
set port_register_strip {}
set port_register_utilization 0.30

# partition keep-out for cells and taps
set part_halo_x 1.08
set part_halo_y 0.54

# pins
# North and south pins sit on every second track of M3, M5 and M7 over the
# spine, clear of the M7 supply straps. Scan pins sit on every second track of
# M4 and M6 at both ends of the centre channel.
set edge_pin_layers {M3 M5 M7}
set channel_pin_layers {M4 M6}
set pin_track_step 2
set pin_corner_margin 0.5
set clock_pin_layer M7

# power grid
# M1 and M2 rails in the rows of the spine and channel. M7 straps run over the
# whole die: in the spine they take the rails by via stacks, over the
# partitions they take the partitions' M6 supply pins. M8 and M9 carry the
# supply in dense straps, each rail on about a third of the layer. The straps
# stay just under 1 um wide, because from 1 um on long runs need 1 um apart.
set rail_width 0.018
set m7_strap_width 0.288
set m7_strap_spacing 0.192
set m7_strap_pitch 5.4
# The M7 pairs stand as they did beside the spine in run 016 (whose route
# closed): the west pair just over the west copies, the east pair 1.4 um
# inside the spine. With 2.7 um at the 60.48 um partition, the west pair
# stood 1.6 um inside the spine, and the route left 680 of its 825
# violations in the 10 um of spine beside the west copies (run 018).
set m7_strap_offset 0.54
set m7_strap_clearance 0.1
set upper_strap_width 0.96
set upper_strap_spacing 0.54
set upper_strap_pitch 3.0
set upper_strap_offset 1.0

# Vias from M6 up to M7 and from M8 up to M9 are laid out at wider cut pitches
# than the defaults, which break the cut spacing rules of those via layers.
# The V6 cuts under a 0.288 um strap are 0.288 um bars and need 45 nm between
# them, hence 0.34 um across the strap.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# routing and supply layers
# M1 holds cell pins and rails only; M8 and M9 carry supply only. The upper
# levels of the clock trees stay off M7, which is meant for the H-tree's
# legs over the partitions. The nets at the registers take the signal
# layers.
set signal_layers M2-M7
set clock_layers M4-M6
set top_layer M7

# taps
set tap_distance 25

# placement
# A low density spreads the rotators' logic within the bands, which the
# detailed router needs more than the global router tells.
set place_density 0.45

# spine scan chains, stitched by location after global placement
set spine_scan_chains 32
set scan_chain_limit 250

# H-tree
# The root sits under the clk pin and drives the north bar to a driver at
# each of its ends, which drives a leg. A driver at the foot of each leg
# serves the two partition taps of its side, and a third one beside the west
# foot the spine tap. With one root for the whole trunk, routed down the
# spine, the slew at the legs' feet reached 0.37 ns at FF. Tap drivers are
# sized from the list for the least spread of tap arrivals. The spine tap's
# cell stands in for the tree builder's root buffer, which takes its place.
# Bars and legs take wires of double width and spacing.
set htree_root_cell BUFx24_ASAP7_75t_L
set htree_driver_cell BUFx16f_ASAP7_75t_L
set htree_leg_cell BUFx16f_ASAP7_75t_L
set htree_bar_end_inset 2.0
set htree_driver_cells {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set htree_spine_cell BUFx16f_ASAP7_75t_SL
# The spine tap leads the partitions' taps by this much at SS. Below their
# taps the spine's registers came 14.6 ps (SS) and 20.1 ps (FF) later than
# the partitions' on average, so the top's port reference lay 14 ps later at
# FF than the flat run's, which the core inputs' hold repair had to cover
# (run 033). The lead stays inside the 15 ps tap spread.
set htree_spine_lead 10.0
set htree_leg_layer M7
set htree_leg_inset 2.0
set htree_leg_clearance 1.0
set htree_north_bar_depth 1.08
set htree_rule_width {M6:M7 *2}
set htree_rule_spacing {M6:M7 *2}

# clock targets, in ps, and the M7 that the clk pin's own stub may leave over
# the spine, in um
set clock_tap_spread_limit 15
set clock_insertion_limit 600
set clock_skew_limit 100
set clock_spine_m7_allowance 2.0

# tree below the spine tap
# The spine's registers lie in bands 110 to 125 um from the tap, and most sit
# behind clock gates, so the spine's tree is built of large SLVT buffers with
# a loose slew aim. Its insertion then comes within the partition's own
# (152 to 214 ps at SS), which keeps the flat skew within its limit.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 80

# timing repair behind the tree: margins in ps, slew and load margins and
# the hold buffers' share of the top's cell area in percent. Flat timing
# counts the port budgets from the mean arrival over both levels' registers,
# a few ps from the top's own, and missed hold at FF by 5.0 ps on core
# inputs into the north port registers with a 5 ps margin (run 016), and
# by 6.1 ps (func) and 10.6 ps (shift) with 10 ps on the core inputs and
# 5 ps on the others (run 021), and still by 5.9 and 10.2 ps with 20 ps on
# every data input (run 026): the layout took its reference register before
# its wires were loaded, and the flat run's reference lies 13 ps earlier at
# FF. The layout now reads its constraints after its wires, and repairs the
# data inputs to a margin of their own beyond the flat run's reference
# (flow/tmu/clocked.tcl); 10 ps for every path (run 018) added 2,798 hold
# buffers on the global routes. At 937.5 ps the inputs' own 10 ps cost their
# setup about 2.5 times as much at SS, where the core inputs into the north
# port registers missed by 20 ps behind three delay cells (run 033), so the
# inputs keep the common margin beyond the flat run's reference.
set setup_margin 10
set hold_margin 5
set input_hold_margin 5

# Vt plan of the inputs' delay cells at the ECO (flow/tmu/eco.tcl): paths
# from the func inputs are brought to this setup slack against the flat
# run's reference at SS, which the flow's estimate read 4.2 ps better than
# flat timing did (run 035), while hold at SS and FF against that reference
# stays above the floor.
set input_vt_setup_target 10
set input_vt_hold_floor 5
set slew_margin 30
set cap_margin 20

# registers put in SLVT ahead of the setup repair
set slvt_registers {u_core_port.gen_group*.output_q*}
set enable_span_limit 30
set enable_split_span 60
set enable_buffer BUFx6f_ASAP7_75t_R

# reset of the partitions: one buffer for each mirrored pair's pins
set reset_pairs {{u_part0 u_part3} {u_part1 u_part2}}
set reset_buffer BUFx4f_ASAP7_75t_R
set hold_cells {HB*_ASAP7_75t_*}
set hold_area_limit 10

# routing
set route_congestion_rounds 100
set route_overflow_limit 2
set route_iterations 64
set route_calls 2
set htree_guide_halo 0.6
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
