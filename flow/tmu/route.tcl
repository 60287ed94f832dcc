# Top routing

source flow/common.tcl
source flow/tmu/clocked.tcl
source flow/tmu/ports.tcl
open_clocked 8_repair {estimate_parasitics -placement}
set block [ord::get_db_block]

# Route globally and count the overflow from the congestion report. Up to
# route_overflow_limit edges are let through to the detailed router: the
# global router once kept one edge over a partition pin's gcell, which lies
# within the partition and has no capacity of its own.
# The global router writes its congestion report only where some edge is
# short of tracks, so a report left from an earlier run is removed first,
# and no report after the route means no overflow.
proc route_globally {report} {
  file delete -force $report
  global_route -verbose -allow_congestion -congestion_iterations $::route_congestion_rounds \
    -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set congestion [open $report]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
  }
  puts "global route overflow: $overflow gcell edges ($report)"
  if {$overflow > $::route_overflow_limit} {
    error "global route overflow on $overflow gcell edges"
  }
}
route_globally $reports/9_route_congestion.rpt
estimate_parasitics -global_routing
report_clocked 9_route_global

# Repair setup again on the global routes, and route the changed nets
# anew. Slew is left to the repair stage: on the global routes repair_design
# took 9,680 wires for long and added 17,951 buffers, which the router could
# not fit. Hold is left to the ECO stage, on the extracted wires: on the
# global routes hold repair added 2,798 to 4,106 buffers (runs 018 to 020),
# some of them 82 to 87 ps delay cells on spine scan paths that then missed
# setup, and in run 020 the global route overflowed on 9 edges behind them.
#
# The hold cells of the repair stage are held for this repair. On the
# global routes setup reads up to 100 ps worse than on the routed wires,
# and the repair otherwise sized them up for setup: in the first run with
# hold repaired against the flat run's port reference, hold from the data
# inputs lost 29 ps at FF between the repair stage and the routed layout,
# and the ECO stage added 2,128 hold buffers, which took the hold cells
# over their 10% share of the top's cell area.
set hold_cells_held {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    lappend hold_cells_held [$inst getName]
  }
}
puts "route stage: [llength $hold_cells_held] hold cells held in the setup repair"
set_dont_touch [get_cells $hold_cells_held]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch [get_cells $hold_cells_held]
keep_port_buffers repair_timing
detailed_placement
global_route -end_incremental

# The incremental route once took up none of the nets of 2,982 new hold
# buffers (it reported no net rerouted, run 018), which then reached
# the detailed router without guides. The whole design is routed globally
# once more, which takes under a minute.
route_globally $reports/9_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_clocked 9_route_repaired

# the H-tree's own guides
source flow/tmu/htree_guides.tcl

# Route in detail. A call that sees no way to close ends early, and a
# further call goes on from its wires.
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "routing violations after call $call: $violations"
  if {!$violations} break
}

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage 9_route def verilog
if {$violations} {
  puts "routing violations left: $violations, in $reports/9_route_drc.rpt"
}
