# UPC engine placement

source flow/setup.tcl
read_db $results/floorplan.odb
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# First placement for the scan order
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5
source flow/scan_stitch.tcl

# Timing-driven placement
# The flops move in this placement, so the chains are stitched again in the
# same regions to follow them.
global_placement -timing_driven -density $density
source flow/scan_stitch.tcl

# Repair
# No signal net may run longer than the wire limit from its driver. scan_en is free
# during the repair, because the repair leaves a net under case analysis
# alone and scan_en needs a buffer tree to its 18,000 flops. Setup is
# repaired here already, with ideal clocks, so that the tree starts from a
# placement that meets the period.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Every data port meets one buffer beside its pin, so that the load that the
# block shows a driver, and the load that an output drives, do not depend on
# the logic behind the pin.
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_um
repair_timing -setup -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]

# Legalize
# Legalization moves the repeaters of the long buses, so setup is repaired
# once more on the legal placement.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# Timing at SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $results/place_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/place_paths.txt

# Critical endpoints by unit
# Group the setup endpoints within a tenth of the clk period of failing by the
# units that launch and capture them.
set unit_pairs {}
set critical [expr {0.1 * [get_property [get_clocks clk] period]}]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $critical] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set pair "[lindex [split $from ./] 0] -> [lindex [split $to ./] 0]"
  set slack [get_property $path slack]
  if {![dict exists $unit_pairs $pair]} {
    dict set unit_pairs $pair [list 0 $slack $from $to]
  }
  lassign [dict get $unit_pairs $pair] count worst
  dict set unit_pairs $pair [lreplace [dict get $unit_pairs $pair] 0 1 [incr count] [expr {min($worst, $slack)}]]
}
set report [open $results/place_units.txt w]
puts $report [format "%-32s %8s %9s  %s" "launch -> capture" endpoints "worst ps" "worst path"]
foreach {pair values} [lsort -stride 2 -real -index {1 1} $unit_pairs] {
  lassign $values count worst from to
  puts $report [format "%-32s %8d %9.1f  %s -> %s" $pair $count $worst $from $to]
}
close $report

# Save
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Congestion at the channel ends
# A report of its own global route after the database is written. CI leaves
# it out with LAYOUT_REPORTS=0.
if {![info exists ::env(LAYOUT_REPORTS)] || $::env(LAYOUT_REPORTS)} {
  source flow/channel_usage.tcl
} else {
  puts "channel ends: not reported, LAYOUT_REPORTS is 0"
}
