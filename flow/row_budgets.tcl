# Row budgets at the reference register

# The constraints time the row ports against the clock's arrival at the
# register nearest the mean. Sign-off's timer takes one arrival of that
# register for both ends of a path from an input to an output, so the path
# from the row inputs to in_ready has the 142 ps between the two budgets.
# The router's timer takes its late arrival, derated, where a path starts at
# an input and its early one where it ends at an output. That costs the path
# about 75 ps at SS that no layout can win back, and makes hold repair pad
# it. Each stage after the tree therefore gives the late row budgets, and
# in_ready's early one, against the reference register's arrival written
# into them: its mean arrival at SS for setup, and the early arrival at FF
# that the router's timer starts the inputs' early budgets from for hold.
# The inputs' early budgets keep the constraints' own form, since one value
# cannot serve the hold checks of both corners, and in_ready's early budget
# is given against the arrival that the router's timer starts them from.
proc launch_latency {from to corner} {
  with_output_to_variable text {report_checks -from $from -to $to -path_delay min -corner $corner}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> latency]} {
    error "row budgets: no launch latency on the path from [get_full_name $from] at $corner"
  }
  return $latency
}

proc restate_row_budgets {} {
  global row_budget
  set mean_slow [mean_clock_arrival clk ss]
  set inputs [get_ports {in_valid in_data* in_token* in_chunk* in_gate* in_end}]
  set early_fast [launch_latency [get_ports in_valid] [get_ports in_ready] ff]
  set_input_delay -max -clock clk -network_latency_included [expr {$row_budget + $mean_slow}] $inputs
  set_output_delay -max -clock clk -network_latency_included [expr {$row_budget - $mean_slow}] [get_ports in_ready]
  set_output_delay -min -clock clk -network_latency_included [expr {-$early_fast}] [get_ports in_ready]
  puts [format "row budgets: mean clock arrival %.1f ps at SS, inputs' early arrival %.1f ps at FF" \
    $mean_slow $early_fast]
}
