# in_ready budgets at the reference register

# The constraints time the row ports against the clock's arrival at the
# register nearest the mean. Sign-off's timer takes that register's late
# arrival at both ends of a path from an input to an output, so the path from
# the row inputs to in_ready has the 142 ps between the two budgets. The
# router's timer takes the late arrival at the input end, as sign-off does,
# but the early one at the output end, derates included. That cost the path
# about 75 ps at SS that no layout can win back, and made hold repair pad it.
# Each stage after the tree therefore gives in_ready its budgets against the
# arrival from which the router's timer starts the row inputs: the late one
# at SS for setup and the early one at FF for hold. The inputs keep the
# constraints' own form, which both timers read alike.
proc launch_latency {side corner} {
  with_output_to_variable text {
    report_checks -from [get_ports in_valid] -to [get_ports in_ready] -path_delay $side -corner $corner
  }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> latency]} {
    error "row budgets: no launch latency from in_valid at $corner"
  }
  return $latency
}

proc restate_row_budgets {} {
  global row_budget
  set late_slow [launch_latency max ss]
  set early_fast [launch_latency min ff]
  set_output_delay -max -clock clk -network_latency_included [expr {$row_budget - $late_slow}] [get_ports in_ready]
  set_output_delay -min -clock clk -network_latency_included [expr {-$early_fast}] [get_ports in_ready]
  puts [format "row budgets: in_ready against the inputs' launch, %.1f ps at SS and %.1f ps at FF" \
    $late_slow $early_fast]
}
