# Top final views: DEF, netlist and extracted wires

source flow/common.tcl
source flow/tmu/clocked.tcl
source flow/tmu/extract.tcl

# Both corners read the one set of wires that the kit's rules give.
open_clocked 10_eco {
  extract_wires
  write_spef $results/final.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $results/final.spef
  }
}
write_def $results/final.def
write_verilog $results/final.v
report_clocked final

# slew and load on the extracted wires, at both corners
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
set out [open $reports/final_electrical.txt w]
puts $out $electrical
close $out
puts "electrical: [regexp -all {VIOLATED} $electrical] slew and load violations on the extracted wires"
