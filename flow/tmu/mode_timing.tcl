# Top timing in one mode

source flow/common.tcl
source flow/tmu/clocked.tcl
set mode $::env(SIGNOFF_MODE)
set stage $::env(STAGE)

# The placed design with ideal clocks and estimated wires, or the routed one
# behind its tree at both corners with its extracted wires.
if {$stage eq "6_place"} {
  open_stage 6_place
  estimate_parasitics -placement
  set file $reports/6_place_${mode}_timing.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
  puts "timing of 6_place in $mode"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
} else {
  open_clocked $stage {
    foreach corner {SS FF} {
      read_spef -corner $corner $results/final.spef
    }
  }
  report_clocked ${stage}_$mode
}
