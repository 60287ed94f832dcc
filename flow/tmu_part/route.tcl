# Partition routing

source flow/common.tcl
open_clocked_stage 7_cts

# Reach the bank pins on M4 alone. A via dropped onto a 24 nm pin needs a
# landing and an area patch on M4 that reach past the pin, into the bank's
# obstruction or onto its supply straps, so M5 is blocked along each pin edge
# and the router leaves every pin on its own track before it climbs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set access_layer [[[ord::get_db] getTech] findLayer $bank_access_layer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set inside [expr {int($bank_pin_depth * $micron)}]
  set outside [expr {int($bank_access_band * $micron)}]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] - $inside}]
    set right [expr {[$box xMax] + $outside}]
  } else {
    set left [expr {[$box xMin] - $outside}]
    set right [expr {[$box xMin] + $inside}]
  }
  odb::dbObstruction_create $block $access_layer $left [$box yMin] $right [$box yMax]
  puts [format "bank pin access: %s blocked on %s from %.3f to %.3f um" [$inst getName] \
    $bank_access_layer [expr {double($left) / $micron}] [expr {double($right) / $micron}]]
}

# global route
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $reports/8_route_congestion.rpt
estimate_parasitics -global_routing
report_clocked_timing 8_route_global

# Repair on the global routes, which see the long wires that placement
# underestimated, then route the changed nets again. Slew keeps a margin,
# because the routed wires of the long input nets came out slower still.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
# A hold buffer can be left driving a long wire: at 60.48 um one reached
# 422 ps of slew on the extracted wires (run 017). Slew is repaired once
# more behind hold, and hold again behind that.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/8_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_clocked_timing 8_route_repaired

# Check antennas although the kit's LEF has no antenna rules, so that rules
# added to it are not passed over. The kit has no diode cell to repair with.
set antenna_violations [check_antennas -report_file $reports/8_route_antenna_global.txt]
puts "antennas after global route: $antenna_violations"
if {$antenna_violations} {
  error "$antenna_violations antenna violations after global route"
}

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"
set antenna_violations [check_antennas -report_file $reports/8_route_antenna.txt]
puts "antennas after detailed route: $antenna_violations"
if {$antenna_violations} {
  error "$antenna_violations antenna violations after detailed route"
}

# The blockages served the pin access alone; they are taken out, so that the
# saved layout has no obstruction over the supply straps that cross them.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $access_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage 8_route def verilog
file copy -force $results/8_route.def $results/final.def
file copy -force $results/8_route.v $results/final.v

# timing on extracted wires, after the database is saved, because extraction
# drops the router's patches
# A layout that the router left with violations is extracted all the same,
# for its timing report; the violations themselves fail sign-off.
if {$violations} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_spef $results/final.spef
read_spef $results/final.spef
report_clocked_timing 8_route
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
set out [open $reports/8_route_electrical.txt w]
puts $out $electrical
close $out
puts "electrical: [regexp -all {VIOLATED} $electrical] slew and load violations on the extracted wires"
