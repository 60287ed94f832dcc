# Top timing repair behind the clock tree

source flow/common.tcl
source flow/tmu/clocked.tcl
open_clocked 7_cts
estimate_parasitics -placement
report_clocked 8_repair_tree

# slew, load and fanout again behind the tree, with scan_en free
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# Size up each buffer of the scan_en tree whose net spans far: on placed
# wires such a branch met the slew limit, and routed round the north band
# it reached 0.55 ns, which sign-off counts in both modes.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set queue [list [[$block findBTerm scan_en] getNet]]
set sized 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set box [$net getTermBBox]
  set span [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $micron}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $span > $enable_span_limit} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $enable_buffer} {
      replace_cell [$inst getName] $enable_buffer
      incr sized
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "scan_en tree: $sized buffers sized up to $enable_buffer"

# setup in the functional mode
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired with scan_en free, so that the shift paths are repaired
# with the functional ones. Hold buffers come from the kit's delay cells,
# which the flow's list of barred cells would otherwise keep out.
repair_hold
detailed_placement
check_placement -verbose

save_stage 8_repair def verilog
estimate_parasitics -placement
report_clocked 8_repair
