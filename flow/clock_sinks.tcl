# Clock arrivals at the registers, as the port budgets' mean counts them

# Return {count sum} of the clock arrivals in ps at the rising-edge registers
# of clk at one corner, each midway between its early and late arrival.
# Clock gates (cells that drive a clock) and the cells named in skip are no
# sinks. With ungated_only, registers behind a clock gate are left out too:
# in the shift mode, with the gates' test enable held at 1, the flat timer
# (sta) gives them no rising clock arrival, so that the flat run's mean
# counts only the others (1,095 of a copy's 3,431 registers and 262 of the
# top's 6,028 in run 026); this session's timer still gives them one. An
# arrival that cannot be read stops the caller.
proc clock_sink_sum {corner {skip {}} {ungated_only 0}} {
  set gated {}
  if {$ungated_only} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
      foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -flat] {
        dict set gated [get_full_name $pin] 1
      }
    }
  }
  set count 0
  set sum 0.0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $skip} continue
    if {[dict exists $gated [get_full_name $pin]]} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
        break
      }
    }
    if {$gate} continue
    set sum [expr {$sum + [clock_arrival_at $pin $corner]}]
    incr count
  }
  if {!$count} {
    error "no register of clk at $corner"
  }
  list $count $sum
}

# Return the rise arrival of clk in ps at a pin at one corner, midway
# between early and late.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner: $text"
  }
  expr {($early + $late) / 2.0}
}
