# UPC engine routing

set corners {ss ff}
source flow/setup.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Signals on M2 to M7
# M1 holds the cell pins and the rails, and M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route and the channel ends
set congestion_report $results/route_congestion.rpt
set usage_report $results/route_channel_usage.txt
source flow/channel_usage.tcl
if {[file exists $congestion_report]} {
  error "route: global routing left cells over capacity, see $congestion_report"
}

# Timing on the global routes
estimate_parasitics -global_routing
puts "route: timing on global routes"
source flow/row_budgets.tcl
restate_row_budgets
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
# Only where the routes lost what placement had. Long chain hops that the
# routes bent around the crowded channel ends break the slew limit first.
# An incremental update of the changed nets bends their neighbours further
# around the crowded south ends and undoes most of the gain, so each round
# routes the whole design again. Rounds end once setup is within 10% of the
# clk period and hold within 5 ps, which detailed routing and the repair on
# extracted wires are left to close. Global routes read the bank chains
# about 50 ps slower than the extracted detailed routes do, and each round
# moves the worst slack by some 30 ps either way. The chain of read data
# through the banks to the drain took three rounds to reach -95 ps with
# port buffers and the 100 um wire rule, still improving by 16 ps a round,
# so up to five rounds run.
set period [get_property [get_clocks clk] period]
set nearly [expr {-0.10 * $period}]
hook_global_route_repair
for {set round 1} {$round <= 5} {incr round} {
  if {[worst_slack -max] >= $nearly && [worst_slack -min] >= -5} break
  repair_design -max_wire_length $max_wire_um
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  source flow/channel_usage.tcl
  estimate_parasitics -global_routing
  puts "route: timing after repair round $round on global routes"
  report_worst_slack -max
  report_worst_slack -min
}
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $results/route_global_paths.txt
report_checks -path_delay max -group_path_count 20 -format end >> $results/route_global_paths.txt

# Stop short of detailed routing if timing is far off
if {[file exists $congestion_report]} {
  error "route: global routing left cells over capacity, see $congestion_report"
}
if {[worst_slack -max] < $nearly || [worst_slack -min] < -5} {
  error "route: slack on global routes below [format %.1f $nearly] ps or hold below -5 ps, detailed routing not started"
}

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# Repair on extracted wires
set rules $platform/rcx_patterns.rules
derate_routed_wires
hook_routed_repair $rules

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this only confirms that
# none are broken.
set antennas [check_antennas -report_file $results/route_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  error "route: antenna violations, see $results/route_antenna.rpt"
}

# Fill
# Plain filler cells only, since decap cells placed after routing can break
# the spacing to the wires beside them. Each row takes the fillers of its own
# threshold voltage implant, so all three flavors are offered.
filler_placement [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose

# Design rules
drt::check_drc -output_file $results/route_drc_final.rpt
puts "route: router check written to $results/route_drc_final.rpt"

# Save
# The database is written before extraction, which drops the router's
# patches.
write_db $results/route.odb
write_def $results/route.def

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
puts "route: timing on extracted wires"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
