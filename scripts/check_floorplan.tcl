# Floorplan and scan check of a placed partition

set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
puts "check of $::env(DEF) against flow/settings/$level.tcl"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::micron}
}

proc result {name ok detail} {
  if {$ok} {
    puts "check $name: PASS, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failures
  }
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
result outline [expr {abs($die_right - $die_width) < 0.001 && abs($die_top - $die_height) < 0.001 && $die_left == 0 && $die_bottom == 0}] \
  [format "die %.3f x %.3f um, planned %.3f x %.3f" $die_right $die_top $die_width $die_height]

# cells by kind
set banks {}
set cells {}
set taps 0
set flops 0
set plain_flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend banks $inst
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr flops
    if {![string match SDF* $name]} {
      lappend plain_flops "[$inst getName] ($name)"
    }
  }
}

# utilization: cells over the rows left beside the banks and their keep-outs
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [um [$site getWidth]] * [um [$site getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
# The 54% holds for the routed partition (scripts/check_utilization.tcl).
# Repair, the clock tree and hold buffers add 3.6 points from placement to
# routing at this outline (run 017) and added 10 at the first one (run 010),
# so a placed layout must lie between 10 points under the target and 2 over.
set floor [expr {$target_utilization - 10}]
set ceiling [expr {$target_utilization + 2}]
result utilization [expr {$target_utilization == 54 && $utilization >= $floor && $utilization <= $ceiling}] \
  [format "%.1f%% of %.0f um2 of rows (planned %d%% once routed, %d%% to %d%% once placed)" $utilization $row_area $target_utilization $floor $ceiling]

# banks: four, fixed, upright, along the west and north edges, pins to the logic
set bank_boxes {}
set bank_ok [expr {[llength $banks] == 4}]
set bank_notes {}
foreach bank $banks {
  set box [box_of [$bank getBBox]]
  lassign $box left bottom right top
  set orientation [$bank getOrient]
  set pins_east [expr {$orientation eq "MY"}]
  set on_west [expr {abs($left - $core_left) < 0.001}]
  set on_north [expr {$core_top - $top < $bank_grid}]
  set on_track [expr {abs(fmod($bottom + 1e-6, 0.048)) < 0.002}]
  # the pin side must face at least a keep-out and a row of logic, not an edge
  set face_box [expr {$pins_east ? [list $right $bottom [expr {$right + 2.0}] $top] : [list [expr {$left - 2.0}] $bottom $left $top]}]
  set faces_logic [expr {[lindex $face_box 0] >= $core_left && [lindex $face_box 2] <= $core_right}]
  foreach other $bank_boxes {
    if {[overlaps $face_box $other]} {
      set faces_logic 0
    }
  }
  set fixed [expr {[$bank getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!($orientation in $bank_orientations && ($on_west || $on_north) && $on_track && $faces_logic && $fixed)} {
    set bank_ok 0
  }
  lappend bank_notes [format "%s %s at %.2f,%.2f" [$bank getName] $orientation $left $bottom]
  lappend bank_boxes $box
}
foreach bank $banks box $bank_boxes {
  lassign $box left bottom right top
  set face_box [expr {[$bank getOrient] eq "MY" ? [list $right $bottom [expr {$right + 2.0}] $top] : [list [expr {$left - 2.0}] $bottom $left $top]}]
  foreach other $bank_boxes {
    if {$other ne $box && [overlaps $face_box $other]} {
      set bank_ok 0
    }
  }
}
result banks $bank_ok [join $bank_notes {; }]

# keep-outs: no cell within the keep-out of a bank
set intruders {}
foreach box $bank_boxes {
  lassign $box left bottom right top
  set keep_out [list [expr {$left - $bank_halo_x}] [expr {$bottom - $bank_halo_y}] [expr {$right + $bank_halo_x}] [expr {$top + $bank_halo_y}]]
  foreach cell $cells {
    if {[overlaps [box_of [$cell getBBox]] $keep_out]} {
      lappend intruders [$cell getName]
    }
  }
}
result keep-outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside [format %.2f $bank_halo_x] x [format %.2f $bank_halo_y] um of a bank [lrange $intruders 0 4]"

# pins: sides and layers by group, ring pins at the south end, paired by bit
set misplaced {}
set ring_top 0.0
set spine_bottom $die_top
array set ring_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_of $box] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  if {[regexp {^(clk|rst_n|part_id|scan_)} $name]} {
    set ok [expr {$bottom <= 0.001 && $layer eq $channel_pin_layer}]
  } else {
    set ok [expr {$right >= $die_width - 0.001 && $layer in $spine_pin_layers}]
    if {[string match ring_* $name]} {
      set ring_top [expr {max($ring_top, $y)}]
      set ring_y($name) $y
    } else {
      set spine_bottom [expr {min($spine_bottom, $y)}]
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at [format %.2f,%.2f $x $y])"
  }
}
set unpaired {}
foreach name [array names ring_y *_out*] {
  regsub {_out} $name {_in} partner
  if {![info exists ring_y($partner)] || abs($ring_y($name) - $ring_y($partner)) > 0.2} {
    lappend unpaired $name
  }
}
result pins [expr {![llength $misplaced] && $ring_top < $spine_bottom && ![llength $unpaired]}] \
  [format "%d misplaced %s, ring pins up to %.2f um, other spine pins from %.2f um, %d ring outputs not beside their input" \
    [llength $misplaced] [lrange $misplaced 0 4] $ring_top $spine_bottom [llength $unpaired]]

# Trace a chain back from its scan output to its scan input, through the
# buffers and inverter pairs that repair may have put in, and return its flop
# count, or -1 where it does not reach the input.
proc chain_length {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return $length
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
    if {$length > $::flops} {
      return -1
    }
  }
  return -1
}

# scan: every flop has its scan twin, within the chain budget, and once the
# chains are stitched every flop sits on one of the 20 chains of at most 250
set capacity [expr {20 * 250}]
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend lengths [chain_length $chain]
}
set stitched [llength [lsearch -all -integer -not $lengths -1]]
set on_chains [tcl::mathop::+ {*}[lmap length $lengths {expr {max($length, 0)}}]]
if {$stitched == 0} {
  set chains_ok 1
  set chain_note "chains not stitched yet"
} else {
  set chains_ok [expr {$stitched == 20 && $on_chains == $flops && [tcl::mathfunc::max {*}$lengths] <= 250}]
  set chain_note "$stitched of 20 chains traced from scan_out to scan_in, $on_chains flops on them, longest [tcl::mathfunc::max {*}$lengths]"
}
result scan [expr {![llength $plain_flops] && $flops > 0 && $flops <= $capacity && $chains_ok}] \
  "$flops flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4], room for $capacity on 20 chains of 250, $chain_note"

# routing and supply layers: nothing above the top layer
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result layers [expr {!$high_shapes && [lindex [split $signal_layers -] end] eq $top_layer && $supply_pin_layer eq $top_layer}] \
  "$high_shapes shapes above $top_layer, signals on $signal_layers, supply pins on $supply_pin_layer"

# taps: every cell within 30 um of a tap in its own row or a neighbour
array set row_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  lappend row_taps($y) [um $x]
}
set row_pitch [expr {round($row_height * $micron)}]
set far 0
foreach cell $cells {
  lassign [$cell getLocation] x y
  set centre [expr {[um $x] + [um [[$cell getMaster] getWidth]] / 2}]
  set nearest 1e9
  foreach row [list [expr {$y - $row_pitch}] $y [expr {$y + $row_pitch}]] {
    if {![info exists row_taps($row)]} continue
    foreach tap $row_taps($row) {
      set nearest [expr {min($nearest, abs($tap - $centre))}]
    }
  }
  if {$nearest > 30.0} {
    incr far
  }
}
result taps [expr {$far == 0 && $tap_distance <= 30}] "$taps taps, $far cells farther than 30 um from one, tap distance $tap_distance um"

if {$failures} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "PASS: floorplan and scan targets held"
