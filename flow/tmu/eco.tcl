# Top ECO on the routed layout

source flow/common.tcl
source flow/tmu/clocked.tcl
source flow/tmu/extract.tcl
source flow/tmu/ports.tcl

# extract the routed wires as the final stage does
proc read_extracted_wires {spef} {
  extract_wires
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
open_clocked 9_route {read_extracted_wires $results/9_route.spef}
set block [ord::get_db_block]

# Timing repair can be switched off. The stage then only routes again the
# nets that the route stage left with violations.
set eco_repair 1

# Hold misses on the extracted wires are repaired here. The flow's view of
# hold at FF and of setup after such a repair is pessimistic: on the run 022
# layout it read setup at -4.3 ps after 2,242 hold buffers, where sign-off
# read +0.5 ps setup and +7.4 ps hold, and without the repair sign-off read
# hold at FF as -2.5 ps (run 025).
set eco_hold_repair 1

# The ECO's hold repair mends what misses and no more: every path and the
# inputs beyond the flat run's reference to 2 ps, not the repair stage's
# margins of 5 and 10 ps, and ends that meet that are left as they are.
# With the repair stage's margins it added 2,205 hold buffers and touched
# 5,948 nets to mend a dozen spine scan paths and one input (run 029).
set eco_hold_margin 2

# The Vt plan of the inputs' delay cells (swap_input_delay_cells) can be
# switched off.
set eco_input_vt 1

# Nets of the violations that the route stage left. Run 019 left 34 at the
# corners of the south band beside the copies.
proc drc_nets {report} {
  set names [dict create]
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] "\n"] {
      if {![string match *srcs:* $line]} continue
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
    close $in
  }
  dict keys $names
}
set left_nets [drc_nets $reports/9_route_drc.rpt]
foreach name $left_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name of the routing report"
  }
}
puts "ECO: [llength $left_nets] nets with routing violations of the route stage: [lrange $left_nets 0 19]"

report_clocked 10_eco_before

# Pins over their slew or load limit. They are judged with scan_en free,
# as sign-off judges them in both modes.
proc electrical_violators {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports scan_en]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# worst setup at SS, hold at SS and FF, and the count of those pins
proc eco_state {} {
  set state {}
  foreach check {{SS max} {SS min} {FF min}} {
    lassign $check corner side
    with_output_to_variable text [list report_checks -path_delay $side -scene $corner -format slack_only]
    if {![regexp {clk\s+(-?[0-9.]+)} $text -> slack]} {
      error "no $side slack at $corner"
    }
    lappend state $slack
  }
  lappend state [llength [electrical_violators]]
}
lassign [eco_state] setup hold_ss hold_ff electrical
puts "ECO before: setup SS $setup ps, hold SS $hold_ss ps, hold FF $hold_ff ps, $electrical slew and load violations"

# Hold from the inputs against the flat run's port reference, which
# lies earlier than the constraints' own (flow/tmu/clocked.tcl).
set flat_offset [lmap offset [flat_reference_offset $port_words] {expr {max(0.0, $offset)}}]
lassign [flat_input_hold $flat_offset] input_hold_ss input_hold_ff
puts [format "ECO before: hold from the inputs against the flat reference (%.1f ps earlier in func, %.1f in either mode): SS %.2f ps, FF %.2f ps" \
  {*}$flat_offset $input_hold_ss $input_hold_ff]
# Vt plan of the inputs' delay cells. A core input's hold at FF against the
# flat run's reference takes three delay cells (146 ps at SS) into the north
# port's data registers, and setup at SS at 937.5 ps then missed flat by
# 7.0 ps with +19 ps of hold left at FF (run 035). The kit's SLVT delay cell
# costs about 1.6 times at SS what it gives at FF, the RVT one 1.9 times:
# HB3xp67 gives 23 ps at SS for 8.5 ps at FF. On each path from a func input
# that lies under the setup target against the flat reference, delay cells
# are swapped to SLVT, or to LVT where SLVT breaks the floor, the slowest
# first, while hold at SS and FF against that reference stays above its
# floor; a swap that breaks the floor is taken back. The flavours share their cell's outline and pins, so the
# routed wires stay as they are. The swapped cells count against the SLVT
# limit.
proc slvt_twin {master} {
  if {[regexp {^(HB[0-9]xp67_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

# The faster flavours to try for a delay cell, SLVT first. Where SLVT takes
# hold under its floor, LVT gives two thirds of the gain at SS for about as
# much hold at FF.
proc faster_twins {master} {
  if {[regexp {^(HB[0-9]xp67_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return [expr {$vt eq "R" ? [list ${stem}SL ${stem}L] : [list ${stem}SL]}]
  }
  return {}
}

proc delay_cell_rank {master} {
  regexp {^HB([0-9])xp67_ASAP7_75t_(R|L)$} $master -> size vt
  expr {$size * 2 + ($vt eq "R")}
}

proc worst_slack_ps {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  expr {[[lindex $paths 0] slack] * 1e12}
}

proc swap_input_delay_cells {flat_offset} {
  lassign $flat_offset func_flat any_flat
  set shift $::flat_setup_shift
  set target $::input_vt_setup_target
  set floor $::input_vt_hold_floor
  set inputs [func_inputs]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::port_words -min [expr {-$func_flat}] $inputs
  set ends [find_timing_paths -from $inputs -path_delay max -scene SS \
    -slack_max [expr {$target + $shift}] -group_path_count 10000 -endpoint_path_count 1]
  puts [format "ECO: Vt plan: %d ends from the func inputs under %.1f ps of setup against the flat reference (%.1f ps later at SS)" \
    [llength $ends] $target $shift]
  set swapped {}
  set refused 0
  set short 0
  foreach path_end $ends {
    set end_pin [$path_end pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[slvt_twin $master] ne "" && [lsearch -exact [lmap c $cells {lindex $c 0}] [get_full_name $cell]] < 0} {
        lappend cells [list [get_full_name $cell] $master [delay_cell_rank $master]]
      }
    }
    set slack [expr {[worst_slack_ps [find_timing_paths -from $inputs -to $end_pin -path_delay max -scene SS]] - $shift}]
    foreach entry [lsort -integer -decreasing -index 2 $cells] {
      if {$slack >= $target} break
      lassign $entry name master
      set out [get_pins $name/Y]
      foreach twin [faster_twins $master] {
        replace_cell $name $twin
        set hold [expr {min([worst_slack_ps [find_timing_paths -through $out -path_delay min -scene FF]], \
          [worst_slack_ps [find_timing_paths -through $out -path_delay min -scene SS]])}]
        if {$hold >= $floor} {
          lappend swapped "$name $twin"
          break
        }
        replace_cell $name $master
        incr refused
        if {$refused <= 10} {
          puts [format "ECO: Vt plan: %s as %s would leave %.2f ps of hold" $name $twin $hold]
        }
      }
      set slack [expr {[worst_slack_ps [find_timing_paths -from $inputs -to $end_pin -path_delay max -scene SS]] - $shift}]
    }
    if {$slack < $target} {
      incr short
      set hold_ff [expr {[worst_slack_ps [find_timing_paths -to $end_pin -path_delay min -scene FF]]}]
      puts [format "ECO: Vt plan: %s stays at %.2f ps of setup, hold at FF %.2f ps, delay cells %s" \
        [get_full_name $end_pin] $slack $hold_ff [lmap entry $cells {lindex $entry 1}]]
    }
  }
  set worst_setup [expr {[worst_slack_ps [find_timing_paths -from $inputs -path_delay max -scene SS]] - $shift}]
  set worst_hold_ff [worst_slack_ps [find_timing_paths -from $inputs -path_delay min -scene FF]]
  set worst_hold_ss [worst_slack_ps [find_timing_paths -from $inputs -path_delay min -scene SS]]
  set_input_delay {*}$::port_words -min 0 $inputs
  set_case_analysis 0 [get_ports scan_en]
  set counts [dict create]
  foreach entry $swapped {
    dict incr counts [lindex $entry 1]
  }
  puts [format "ECO: Vt plan: %d delay cells swapped (%s), %d swaps taken back for hold, %d ends still under the target: %s" \
    [llength $swapped] $counts $refused $short [lrange $swapped 0 9]]
  puts [format "ECO: Vt plan: from the func inputs against the flat reference, setup at SS %.2f ps, hold at SS %.2f ps and at FF %.2f ps" \
    $worst_setup $worst_hold_ss $worst_hold_ff]
  return $swapped
}

set hold_missed [expr {$eco_hold_repair && ($hold_ss < 0 || $hold_ff < 0 || $input_hold_ss < 0 || $input_hold_ff < 0)}]
set mend [expr {$eco_repair && ($setup < 0 || $hold_missed || $electrical)}]
if {!$eco_repair} {
  puts "ECO: timing repair is off"
}
if {!$mend && ![llength $left_nets]} {
  puts "ECO: nothing to mend by repair"
  if {$eco_input_vt} {
    swap_input_delay_cells $flat_offset
  }
  save_stage 10_eco def verilog
  exit 0
}

# Hold buffers on the paths that miss setup at SS. Hold repair on the
# global routes put 82 to 87 ps delay cells on spine scan paths that then
# missed setup by as much (runs 018 and 019). Such a buffer is taken out,
# setup is repaired, and hold is repaired again on what is left.
proc setup_failing_hold_buffers {} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -scene SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[regexp {^hold\d+$} $name]} {
        dict set names $name 1
      }
    }
  }
  dict keys $names
}

# Repair slew and load on the nets of the given pins alone. Every other
# net is held by dont_touch for the call: left free on the routed layout of
# run 021, repair_design also buffered 2,429 nets for long wires and for
# edges at the partitions' pins, and setup fell from -198 to -312 ps.
proc repair_nets_of {pins} {
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      error "no pin $name of the slew and load report"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  puts "ECO: slew and load repair on [dict size $nets] nets: [lrange [dict keys $nets] 0 9]"
  set held {}
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch] || [dict exists $nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports scan_en]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# master, place and orientation of every instance
proc instance_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Hold the clock network through the repairs. Setup repair moved and
# resized flops, and each took its whole clock net along, which the router
# then had to route again through the crowded channels.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}

# repair within an incremental session of the global router
remove_fillers
set before [instance_states]
global_route -start_incremental
if {$mend} {
  if {$electrical} {
    repair_nets_of [electrical_violators]
  }
  if {$setup < 0} {
    set hold_buffers [setup_failing_hold_buffers]
    puts "ECO: [llength $hold_buffers] hold buffers on paths that miss setup: [lrange $hold_buffers 0 19]"
    if {[llength $hold_buffers]} {
      remove_buffers {*}$hold_buffers
    }
    repair_timing -setup -setup_margin 0 -skip_size_down
  }
  lassign [eco_state] setup hold_ss hold_ff electrical
  lassign [flat_input_hold $flat_offset] input_hold_ss input_hold_ff
  if {$eco_hold_repair && ($hold_ss < 0 || $hold_ff < 0 || $input_hold_ss < 0 || $input_hold_ff < 0)} {
    repair_hold $eco_hold_margin $eco_hold_margin -hold_missed_only
  }
  keep_port_buffers eco
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# Legalize the new and changed cells alone. Every unchanged cell is locked
# for the placer and set back to PLACED after it, so that no neighbour of
# a new buffer moves and loses its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the touched nets: those on a new, resized, moved or turned
# instance, those of the routing report, and any net left without wires.
set touched [dict create]
set changes [dict create new {} resized {} moved {} turned {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    dict lappend changes new $name
  } else {
    set was [dict get $before $name]
    if {$was eq $now} continue
    foreach kind {resized moved turned} old $was new $now {
      if {$old ne $new} {
        dict lappend changes $kind $name
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed {}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
dict set changes removed $removed
dict for {kind names} $changes {
  puts "ECO: [llength $names] instances $kind: [lrange $names 0 9]"
}
foreach name $left_nets {
  dict set touched $name [$block findNet $name]
}

# Repairs take out the wires of every net that they change, also of the
# changes that they take back.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    lappend unwired [$net getName]
  }
}
puts "ECO: [llength $unwired] unwired nets on unchanged instances: [lrange $unwired 0 9]"

set clock_nets {}
foreach {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
}
puts "ECO: [dict size $touched] nets touched, [llength $clock_nets] of them clock nets: [lrange [dict keys $touched] 0 19]"

# take out the touched nets' wires and route them globally
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route in detail. The first call is held to one pass, and its output is
# kept to count what that pass left. Further calls go on from its wires.
set drc_report $reports/10_eco_drc.rpt
with_output_to_variable route_log {
  set route_failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1} route_error]
}
puts -nonewline $route_log
if {$route_failed} {
  error $route_error
}
if {[regexp {Number of violations = (\d+)} $route_log -> first]} {
  puts "routing violations at the first pass: $first"
}
set violations [detailed_route_num_drvs]
puts "routing violations after the first call: $violations"
for {set call 1} {$violations && $call <= $route_calls} {incr call} {
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "routing violations after call $call: $violations"
}

filler_placement $fill_cells
global_connect
check_placement
save_stage 10_eco def verilog
if {$violations} {
  puts "routing violations left: $violations, in $drc_report"
}

# timing on the new wires
read_extracted_wires $results/10_eco.spef
lassign [eco_state] setup hold_ss hold_ff electrical
puts "ECO after: setup SS $setup ps, hold SS $hold_ss ps, hold FF $hold_ff ps, $electrical slew and load violations"
lassign [flat_input_hold $flat_offset] input_hold_ss input_hold_ff
puts [format "ECO after: hold from the inputs against the flat reference: SS %.2f ps, FF %.2f ps" $input_hold_ss $input_hold_ff]

# The Vt plan of the inputs' delay cells on the extracted wires, which it
# keeps: the layout is saved again with the swapped masters.
if {$eco_input_vt} {
  if {[llength [swap_input_delay_cells $flat_offset]]} {
    save_stage 10_eco def verilog
  }
}
