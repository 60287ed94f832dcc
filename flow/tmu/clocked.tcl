# Top stages behind the clock tree

source flow/clock_sinks.tcl

# Open a stage at the slow and fast corners with its wires, estimated or
# extracted by the script in wires, and only then read the constraints with
# the tree built: the port budgets count from the register nearest the mean
# clock arrival, which the wires move by tens of ps, and a reference taken
# before them stays for the whole session (sign-off reads its constraints
# after the extracted wires too).
proc open_clocked {name wires} {
  puts "opening $name at SS and FF"
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results/$name.odb
  source $::env(SET_RC)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  uplevel #0 $wires
  set ::clock_tree_built 1
  with_output_to_variable sdc_log {read_sdc $::env(SDC)}
  puts -nonewline $sdc_log
  set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
  if {[llength $unmatched]} {
    error "constraints match nothing: [join $unmatched {; }]"
  }
  set_dont_use $::env(DONT_USE)
  set ::port_words [at_mean_arrival clk]
  puts "port budgets of $name count from [get_full_name [lindex $::port_words end]]"
}

# Report setup at SS and hold at SS and FF with the wires that the stage has
# estimated or extracted.
proc report_clocked {name} {
  set file $::reports/${name}_timing.txt
  set out [open $file w]
  foreach check {{setup SS max} {hold SS min} {hold FF min}} {
    lassign $check kind corner side
    with_output_to_variable text [list report_checks -path_delay $side -scene $corner -format slack_only]
    if {![regexp {clk\s+(-?[0-9.]+)} $text -> slack]} {
      set slack none
    }
    puts "timing of $name: $kind at $corner $slack ps"
    puts $out "$kind $corner worst slack $slack"
  }
  close $out
  report_tns >> $file
  report_tns -min >> $file
  foreach check {{SS max} {SS min} {FF min}} {
    lassign $check corner side
    report_checks -path_delay $side -scene $corner -group_path_count 5 -format full_clock_expanded >> $file
  }
  report_design_area >> $file
  report_tns
  report_tns -min
  report_design_area
}

# The flat run's port reference: the mean clock arrival over the registers
# of both levels, the partitions' own behind each copy's clock pin (from
# the figures of flow/tmu/part_clock.tcl). Return how much later the
# constraints' reference register (in words, as at_mean_arrival gives it) is
# clocked than that mean, the most over both corners, in ps: in the func
# mode and in both modes, as a list. How much later the flat run's func
# budgets start at SS than the constraints' own is left in
# ::flat_setup_shift, in ps, for setup from the inputs.
proc flat_reference_offset {words} {
  source $::env(PART_CLOCK)
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for the port budgets"
  }
  set reference [lindex $words $at+1]
  set copies [get_cells -filter "ref_name == tmu_part"]
  if {[llength $copies] != 4} {
    error "found [llength $copies] partition copies, not 4"
  }
  set offset -1e9
  set func_offset -1e9
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner {SS FF} {
      lassign [clock_sink_sum $corner tmu_part [expr {$mode eq "shift"}]] count sum
      lassign [dict get $part_clock $mode $corner] part_count part_sum
      set spine_mean [expr {$sum / $count}]
      set part_total 0.0
      foreach copy $copies {
        set arrival [clock_arrival_at [get_pins [get_full_name $copy]/clk] $corner]
        set sum [expr {$sum + $part_count * $arrival + $part_sum}]
        set part_total [expr {$part_total + $part_count * $arrival + $part_sum}]
        incr count $part_count
      }
      set mean [expr {$sum / $count}]
      set part_mean [expr {$part_total / ($part_count * [llength $copies])}]
      set at_reference [clock_arrival_at $reference $corner]
      set offset [expr {max($offset, $at_reference - $mean)}]
      if {$mode eq "func"} {
        set func_offset [expr {max($func_offset, $at_reference - $mean)}]
      }
      if {$mode eq "func" && $corner eq "SS"} {
        set ::flat_setup_shift [expr {$mean - $at_reference}]
      }
      puts [format "flat port reference (%s, %s): mean %.1f ps over %d registers (spine %.1f, partitions %.1f); %s at %.1f ps" \
        $mode $corner $mean $count $spine_mean $part_mean [get_full_name $reference] $at_reference]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [list $func_offset $offset]
}

# The inputs repaired to a hold margin of their own: every input that is
# timed in some mode, all but the clock and scan_en, which each mode holds
# constant. rst_n is one of them: left out, it missed flat hold at FF by
# 2.1 ps in the shift mode into u_front_end.rst_q (run 028).
proc margin_inputs {} {
  get_ports -filter "direction == input" {core_* acc_* scan_in* rst_n}
}

# The data inputs of the func mode alone. In the shift mode every flop takes
# its scan input, so the core and accumulate inputs are held to the flat
# run's func reference only; the scan inputs and the reset keep the later
# of both modes'. Held to the shift mode's too, the core inputs into the
# north port registers took 15 ps of hold at FF where the func mode asks 9,
# and missed setup at 937.5 ps behind four delay cells (run 033).
proc func_inputs {} {
  get_ports -filter "direction == input" {core_* acc_*}
}

proc any_mode_inputs {} {
  get_ports -filter "direction == input" {scan_in* rst_n}
}

# Worst hold slack in ps of the paths from those inputs, at SS and FF,
# with scan_en free, against the flat run's reference (the budgets'
# minimum moved earlier by the given offset for the report, and set back).
proc flat_input_hold {flat} {
  lassign $flat func_flat any_flat
  set data_inputs [margin_inputs]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::port_words -min [expr {-$func_flat}] [func_inputs]
  set_input_delay {*}$::port_words -min [expr {-$any_flat}] [any_mode_inputs]
  set worst {}
  foreach corner {SS FF} {
    set path_ends [find_timing_paths -from $data_inputs -path_delay min -scenes $corner -group_path_count 1]
    if {![llength $path_ends]} {
      error "no hold path from the inputs at $corner"
    }
    lappend worst [expr {[[lindex $path_ends 0] slack] * 1e12}]
  }
  set_input_delay {*}$::port_words -min 0 $data_inputs
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

# Repair hold with scan_en free and the kit's delay cells allowed: every
# path to margin, and the inputs to input_margin beyond the earlier of the
# constraints' reference and the flat run's. The inputs' minimum budget is
# moved earlier by the difference for the repair, and set back after it.
# Further options go to repair_timing. The repair keeps the setup margin: a
# delay cell costs about twice at SS what it gives at FF, and without the
# margin two HB3 cells on a core input took its setup slack to 0 ps. The
# reference register is the one that the constraints took when the stage
# was opened: a budget set again with another register would stand beside
# the first one.
proc repair_hold {margin input_margin args} {
  set data_inputs [margin_inputs]
  set words $::port_words
  lassign [flat_reference_offset $words] func_flat any_flat
  set func_flat [expr {max(0.0, $func_flat)}]
  set any_flat [expr {max(0.0, $any_flat)}]
  set func_extra [expr {$input_margin - $margin + $func_flat}]
  set any_extra [expr {$input_margin - $margin + $any_flat}]
  puts [format "hold repair: every path to %.1f ps, the func inputs to %.1f ps beyond it (%.1f ps for the flat reference), the scan inputs and reset to %.1f ps (%.1f ps)" \
    $margin $func_extra $func_flat $any_extra $any_flat]
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::hold_cells
  set_input_delay {*}$words -min [expr {-$func_extra}] [func_inputs]
  set_input_delay {*}$words -min [expr {-$any_extra}] [any_mode_inputs]
  repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin {*}$args
  set_input_delay {*}$words -min 0 $data_inputs
  set_dont_use $::hold_cells
  set_case_analysis 0 [get_ports scan_en]
}
