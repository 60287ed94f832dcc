# Top: extraction of the routed wires

# Extract the routed wires with the kit's rules. Where the router left
# shorts the extraction refuses the layout; it is then extracted with the
# faults allowed, for timing reports alone, and says so: the routing
# violations themselves fail sign-off.
proc extract_wires {} {
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "extraction refused the layout ($message); extracted again with the connection faults allowed, for timing reports only"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  }
}
