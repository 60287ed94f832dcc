# Top ECO on the routed layout
#
# Reads the routed top with its extracted wires at both corners and mends
# what is left of setup, hold, slew and load: cells are sized, and buffers
# added where sizing is not enough. Only the nets whose pins changed or
# moved lose their wires, and the router routes them anew. With nothing to
# mend, the routed layout is saved unchanged.

source flow/common.tcl
source flow/tmu/clocked.tcl
source flow/tmu/extract.tcl
open_clocked 9_route
set block [ord::get_db_block]

# Detailed routing passes of each of the stage's routes: the passes of the
# route stage ended near 30 violations that came and went (run 019).
set eco_route_iterations 16

# Violations that the router left: the wires of their nets are taken out,
# and the router routes them again on their global routes. Run 019 left 34
# at the corners of the south band beside the copies.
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
if {[llength $left_nets]} {
  puts "ECO: [llength $left_nets] nets with routing violations are routed again: [lrange $left_nets 0 19]"
  foreach name $left_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name of the routing report"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/10_eco_reroute_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "routing violations after routing them again: $violations"
}

# the routed wires, extracted with the kit's rules as in the final stage
extract_wires
write_spef $results/9_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/9_route.spef
}
report_clocked 10_eco_before

# Worst setup at SS and hold at SS and FF, and the count of slew and load
# violations, on the extracted wires.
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
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  lappend state [regexp -all {VIOLATED} $text]
  return $state
}
lassign [eco_state] setup hold_ss hold_ff electrical
puts "ECO before: setup SS $setup ps, hold SS $hold_ss ps, hold FF $hold_ff ps, $electrical slew and load violations"
if {$setup >= 0 && $hold_ss >= 0 && $hold_ff >= 0 && !$electrical} {
  puts "ECO: nothing to mend"
  save_stage 10_eco def verilog
  exit 0
}

# Timing repair is off. On run 021 it touched 6,716 nets, whose wires were
# taken out; the incremental global route gave them no new global routes,
# and the detailed router began at 80,000 violations and was stopped at
# 55,000 after 10 minutes. Until the stage routes them globally again, the
# routed layout is saved as it is and what it misses is reported.
set eco_repair 0
if {!$eco_repair} {
  puts "ECO: timing repair is off; the routed layout is saved as it is"
  save_stage 10_eco def verilog
  exit 0
}

# Every instance's master and place before the changes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold buffers on the paths that miss setup at SS. Hold repair on the
# global routes put 82 to 87 ps delay cells on spine scan paths that then
# missed setup by as much (runs 018 and 019); such a buffer is taken out,
# setup is repaired, and hold is repaired again on what is left, which
# keeps setup met where it can.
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

remove_fillers
global_route -start_incremental
if {$electrical} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup < 0} {
  set hold_buffers [setup_failing_hold_buffers]
  puts "ECO: [llength $hold_buffers] hold buffers on paths that miss setup: [lrange $hold_buffers 0 19]"
  if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
  }
  repair_timing -setup -setup_margin 0
}
if {$hold_ss < 0 || $hold_ff < 0} {
  repair_hold
}
detailed_placement

# Nets on a new, resized or moved instance lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations after the ECO: $violations"

filler_placement $fill_cells
global_connect
check_placement
save_stage 10_eco def verilog
if {$violations} {
  puts "routing violations left: $violations, in $reports/10_eco_drc.rpt"
}
