# Top floorplan

source flow/common.tcl

# netlist
read_physical
read_libraries
read_verilog $results/1_synth.v
link_design tmu
read_timing_setup

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# partition outline from its abstract
set part [$db findMaster $part_master]
if {$part eq "NULL"} {
  error "no abstract of $part_master"
}
set part_width [expr {double([$part getWidth]) / $micron}]
set part_height [expr {double([$part getHeight]) / $micron}]
puts [format "partition %s: %.3f x %.3f um" $part_master $part_width $part_height]

# Return north, south or nothing for a port, a partition pin or a register,
# by the port's interface or the instance's partition or module.
proc end_side {name} {
  if {[regexp {^(u_part\d+)/} $name -> inst]} {
    return [lindex [dict get $::part_places $inst] 1]
  }
  set module [lindex [split $name "./"] 0]
  if {$module in $::north_modules || [string match core_* $name] || $name in {clk rst_n}} {
    return north
  }
  if {$module in $::south_modules || [string match acc_* $name]} {
    return south
  }
  return ""
}

# Count the nets that cross between the north and south halves. Each net on a
# partition pin is followed through the spine's logic to the registers, ports
# and partitions at its other end.
set crossing 0
set seen {}
foreach inst_name [dict keys $part_places] {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
      continue
    }
    # Tied inputs can take a tie cell of their own beside each partition.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] in {H L}} {
      continue
    }
    dict set seen [$net getName] 1
    set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    }
    set sides {}
    foreach other [$net getITerms] {
      lappend sides [end_side [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
    foreach end $ends {
      lappend sides [end_side [get_full_name $end]]
    }
    if {"north" in $sides && "south" in $sides} {
      incr crossing
    }
  }
}

# Return the least common multiple of lengths in database units.
proc common_step {lengths} {
  set step 1
  foreach length $lengths {
    set a $step
    set b $length
    while {$b} {
      set remainder [expr {$a % $b}]
      set a $b
      set b $remainder
    }
    set step [expr {$step / $a * $length}]
  }
  return $step
}

proc layer_pitches {names} {
  lmap name $names {[$::tech findLayer $name] getPitch}
}

# spine width from the crossing wires on the vertical layers
set tracks_per_micron 0
foreach pitch [layer_pitches $crossing_layers] {
  set tracks_per_micron [expr {$tracks_per_micron + double($micron) / $pitch}]
}
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set spine_step [expr {double([common_step [concat $site_width [layer_pitches $spine_step_layers]]]) / $micron}]
set spine_needed [expr {$crossing * $tracks_per_wire / $tracks_per_micron}]
set spine_width [expr {(ceil($spine_needed / $spine_step - 1e-6) + $spine_extra_steps) * $spine_step}]
puts [format "centre crossing: %d wires, %.1f vertical tracks a micron, %.2f um needed, spine %.3f um in steps of %.3f um" \
  $crossing $tracks_per_micron $spine_needed $spine_width $spine_step]

# channel, die and core
set channel_step [expr {double([common_step [concat $row_height [layer_pitches $channel_step_layers]]]) / $micron}]
set channel_height [expr {floor($channel_limit / $channel_step + 1e-6) * $channel_step}]
set die_width [expr {2 * $part_width + $spine_width}]
set die_height [expr {2 * $part_height + $channel_height + $north_strip}]
puts [format "channel %.3f um in steps of %.3f um" $channel_height $channel_step]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set spine_left $part_width
set spine_right [expr {$part_width + $spine_width}]
set channel_bottom $part_height
set channel_top [expr {$part_height + $channel_height}]
puts [format "die %.3f x %.3f um, spine x %.3f to %.3f, channel y %.3f to %.3f" \
  $die_width $die_height $spine_left $spine_right $channel_bottom $channel_top]

# Return the positions, in microns, of the tracks of a layer between two
# coordinates: y for a horizontal layer, x for a vertical one.
proc track_positions {layer_name low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    set at [expr {double($position) / $::micron}]
    if {$at >= $low - 1e-6 && $at <= $high + 1e-6} {
      lappend tracks $at
    }
  }
  return $tracks
}

# Make the tracks of one layer and direction follow the flipped copies over
# a span [low, high) that the copies fill from low on, each copy being size
# long. The platform's pattern stays on either side of the span.
proc follow_flipped_copies {layer_name axis low high size} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set patterns {}
  foreach other {X Y} {
    set positions [$grid getGrid$other]
    lappend patterns $other [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}] [lindex $positions end]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $::block $layer]
  set low [expr {round($low * $::micron)}]
  set high [expr {round($high * $::micron)}]
  set size [expr {round($size * $::micron)}]
  foreach {other first step last} $patterns {
    if {$other ne $axis} {
      $grid addGridPattern$other $first [expr {($last - $first) / $step + 1}] $step
      continue
    }
    # platform pattern below and above the span
    set below_count [expr {$first < $low ? ($low - $first - 1) / $step + 1 : 0}]
    if {$below_count} {
      $grid addGridPattern$other $first $below_count $step
    }
    set above [expr {$first + (($high - $first + $step - 1) / $step) * $step}]
    if {$above <= $last} {
      $grid addGridPattern$other $above [expr {($last - $above) / $step + 1}] $step
    }

    # A flipped copy puts its track at local t on low + size - t. Tracks that
    # would come within a pitch of the platform's at either seam are left out.
    set flipped [expr {($low + $size - $first) % $step}]
    set start [expr {$low + (($flipped - $low) % $step + $step) % $step}]
    if {$below_count && $start - ($first + ($below_count - 1) * $step) < $step} {
      incr start $step
    }
    set end [expr {min($high - 1, $above - $step)}]
    set count [expr {($end - $start) / $step + 1}]
    $grid addGridPattern$other $start $count $step
    puts [format "%s tracks in %s from %.3f to %.3f follow the flipped copies" $layer_name $axis \
      [expr {double($low) / $::micron}] [expr {double($high) / $::micron}]]
  }
}

# Each flipped copy turns the partition's tracks by half a pitch: 24 nm on M4,
# 32 nm on M6 and 24 nm on M5. No single move puts both M4 and M6 back on the
# platform's tracks, so the top's tracks follow the copies instead: M4 and M6
# over the south partitions, M5 over the east ones.
foreach layer_name {M4 M6} {
  follow_flipped_copies $layer_name Y 0 $part_height $part_height
}
follow_flipped_copies M5 X $spine_right $die_width $part_width

# Place the partitions at their corners. place_macro moves each copy by less
# than a track pitch so that its pins fall on the top's tracks.
foreach {inst_name place} $part_places {
  lassign $place side_x side_y orientation
  set x [expr {$side_x eq "west" ? 0 : $spine_right}]
  set y [expr {$side_y eq "south" ? 0 : $channel_top}]
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $inst_name]
  $inst setPlacementStatus FIRM

  # count pins on and off the top's tracks
  set report {}
  foreach layer_name {M4 M5 M6} {
    set on 0
    set off 0
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set positions [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer box
        if {[$pin_layer getName] ne $layer_name} continue
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -sorted -integer -exact $positions $centre] >= 0} {
          incr on
        } else {
          incr off
        }
      }
    }
    if {$on + $off} {
      lappend report "$layer_name $on on, $off off"
    }
  }
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f: pins %s" $inst_name $orientation \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [join $report {; }]]
}

# Keep cells out of the strip above the north copies, which holds the
# H-tree's way from the north bar onto its M7 legs. The blockage is soft,
# since the strip's rows run on into the spine and the taps and end caps in
# them stand fixed (DPL-0033 under a hard one).
foreach {inst_name place} $part_places {
  lassign $place side_x side_y
  if {$side_y ne "north"} continue
  set box [[$block findInst $inst_name] getBBox]
  create_blockage -soft -region [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMax]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] $die_height]
}

# Return the named bits of a bus, from a low bit on, checking that each exists.
proc bus_bits {bus low count} {
  set bits {}
  for {set index $low} {$index < $low + $count} {incr index} {
    set name "$bus\[$index\]"
    if {[$::block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    lappend bits $name
  }
  return $bits
}

# Return two lists of equal length merged bit by bit, so that both
# directions of one bit sit side by side.
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
}

# True where a slot on a vertical layer at x would come within clearance of
# an M7 supply strap or the via stacks under it. The grid puts the first
# strap's centre at the offset.
proc on_strap {x} {
  set pair [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]
  set offset [expr {fmod($x - $::m7_strap_offset + $::m7_strap_width / 2, $::m7_strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::m7_strap_pitch}]
  }
  expr {$offset > $::m7_strap_pitch - $::m7_strap_clearance || $offset < $pair + $::m7_strap_clearance}
}

# Return the pin slots of a die edge over the spine, every second track of
# each vertical pin layer, clear of the straps, sorted west to east.
proc spine_edge_slots {} {
  set slots {}
  set low [expr {$::spine_left + $::pin_corner_margin}]
  set high [expr {$::spine_right - $::pin_corner_margin}]
  foreach layer_name $::edge_pin_layers {
    set index 0
    foreach x [track_positions $layer_name $low $high] {
      if {$index % $::pin_track_step == 0 && ![on_strap $x]} {
        lappend slots [list $x $layer_name]
      }
      incr index
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spread pins evenly over the slots of one edge, in the order given.
proc spread_pins {pins slots edge_y} {
  set count [llength $pins]
  set room [llength $slots]
  if {$count > $room} {
    error "$count pins for $room slots"
  }
  set index 0
  foreach name $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $room / $count)}]] x layer_name
    place_pin -pin_name $name -layer $layer_name -location [list $x $edge_y] -force_to_die_boundary
    incr index
  }
}

# partitions by side, in ring order
set west_parts {}
set east_parts {}
foreach {inst_name place} $part_places {
  regexp {(\d+)$} $inst_name -> index
  lappend [lindex $place 0]_parts $index
}

# north edge: core data by the group that a partition takes unrotated, with
# the operation channels in the middle and the clock on the centre line
set north_slots [spine_edge_slots]
set centre [expr {$die_width / 2}]
set clock_slot ""
foreach slot $north_slots {
  if {[lindex $slot 1] eq $clock_pin_layer && ($clock_slot eq "" || abs([lindex $slot 0] - $centre) < abs([lindex $clock_slot 0] - $centre))} {
    set clock_slot $slot
  }
}
place_pin -pin_name clk -layer $clock_pin_layer -location [list [lindex $clock_slot 0] $die_height] -force_to_die_boundary
set north_slots [lsearch -all -inline -not -exact $north_slots $clock_slot]

proc core_group {group} {
  concat \
    [interleave [bus_bits core_wr_data [expr {256 * $group}] 256] [bus_bits core_rd_data [expr {256 * $group}] 256]] \
    [interleave [bus_bits core_wr_op_pred [expr {32 * $group}] 32] [bus_bits core_rd_op_pred [expr {32 * $group}] 32]]
}
set north_pins {}
foreach group $west_parts {
  lappend north_pins {*}[core_group $group]
}
lappend north_pins core_rd_op_valid core_rd_op_ready core_rd_valid {*}[bus_bits core_rd_op_data 0 64] rst_n
lappend north_pins core_wr_op_valid core_wr_op_ready {*}[bus_bits core_wr_op_data 0 64]
foreach group $east_parts {
  lappend north_pins {*}[core_group $group]
}
spread_pins $north_pins $north_slots $die_height
puts [format "north edge: clk at x %.3f on %s, %d pins on %d slots" \
  [lindex $clock_slot 0] $clock_pin_layer [expr {[llength $north_pins] + 1}] [expr {[llength $north_slots] + 1}]]

# south edge: accumulate data of each partition, control in the middle
proc accumulate_group {part} {
  concat \
    [interleave [bus_bits acc_wr_data [expr {256 * $part}] 256] [bus_bits acc_rd_data [expr {256 * $part}] 256]] \
    [bus_bits acc_wr_mask [expr {32 * $part}] 32] \
    [interleave [bus_bits acc_wr_row [expr {7 * $part}] 7] [bus_bits acc_rd_row [expr {7 * $part}] 7]] \
    [bus_bits acc_wr_valid $part 1] [bus_bits acc_rd_valid $part 1]
}
set south_pins {}
foreach part $west_parts {
  lappend south_pins {*}[accumulate_group $part]
}
lappend south_pins acc_active acc_slot
foreach part $east_parts {
  lappend south_pins {*}[accumulate_group $part]
}
set south_slots [spine_edge_slots]
spread_pins $south_pins $south_slots 0
puts [format "south edge: %d pins on %d slots" [llength $south_pins] [llength $south_slots]]

# Scan chains go to the channel end beside the partition that they serve.
# The spine's own chains, which reach no partition yet, are split between
# both ends.
set chain_count [llength [get_ports scan_in*]]
set spine_chains {}
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set side ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $part_places $inst_name]} {
        set side [lindex [dict get $part_places $inst_name] 0]
      }
    }
  }
  if {$side eq ""} {
    lappend spine_chains $chain
  } else {
    lappend ${side}_chains $chain
  }
}
set half [expr {[llength $spine_chains] / 2}]
set west_chains [concat [lrange $spine_chains 0 [expr {$half - 1}]] $west_chains]
set east_chains [concat [lrange $spine_chains $half end] $east_chains]

set channel_slots {}
foreach layer_name $channel_pin_layers {
  set index 0
  foreach y [track_positions $layer_name [expr {$channel_bottom + $pin_corner_margin}] [expr {$channel_top - $pin_corner_margin}]] {
    if {$index % $pin_track_step == 0} {
      lappend channel_slots [list $y $layer_name]
    }
    incr index
  }
}
set channel_slots [lsort -real -index 0 $channel_slots]

foreach side {west east} edge_x [list 0 $die_width] {
  set pins [expr {$side eq "west" ? {scan_en} : {}}]
  foreach chain [set ${side}_chains] {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set count [llength $pins]
  set room [llength $channel_slots]
  if {$count > $room} {
    error "$side channel end: $count pins for $room slots"
  }
  set index 0
  foreach name $pins {
    lassign [lindex $channel_slots [expr {int(($index + 0.5) * $room / $count)}]] y layer_name
    place_pin -pin_name $name -layer $layer_name -location [list $edge_x $y] -force_to_die_boundary
    incr index
  }
  puts [format "%s channel end: %d pins on %d slots" $side $count $room]
}

# every port placed
set open_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {![llength [$bterm getBPins]]} {
    lappend open_ports [$bterm getName]
  }
}
if {[llength $open_ports]} {
  error "ports without a pin: [lrange $open_ports 0 9]"
}

# taps and end caps, rows cut round the partitions
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $part_halo_x -halo_width_y $part_halo_y
puts "rows: [llength [$block getRows]]"

save_stage 2_floorplan
