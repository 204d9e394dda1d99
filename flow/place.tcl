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

# Split the refusal's inputs
# Each port buffer of in_valid, in_token and in_chunk drives the logic to
# in_ready alone, and a second buffer takes its other loads (the input
# register, the refusal state and the engine's accept), so that repair and
# hold padding for those loads stay off the path to in_ready.
set ready_cone [lmap cell [get_fanin -to [get_ports in_ready] -only_cells] {get_full_name $cell}]
foreach port [get_ports {in_valid in_token* in_chunk*}] {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]]
  set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
  set other_loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_full_name [get_cells -of_objects $pin]] in $ready_cone} continue
    set pin
  }]
  set name [regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $other_loads \
    -buffer_name ${name}_branch -net_name ${name}_branch
}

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

# Keep the readiness path
# The path from the row inputs to in_ready meets its budgets here by a few
# ps. In a trial, the tree stage's repair rebuilt its cone into slower cells
# and left it 80 ps short, so its combinational cells, the port buffers on
# it included, keep their size and place from here on.
set ready_cells {}
foreach cell [get_fanin -to [get_ports in_ready] -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  lappend ready_cells [get_full_name $cell]
}

# Split the refusal's inputs again
# Setup repair can rebuffer a port buffer's net and hang a register of the
# input stage straight on it. That net is kept below, so hold repair could not
# pad the register, which stands on a late leaf of the tree (52 ps of hold
# short at FF in a trial). Loads off the path go behind a buffer of their own.
set moved 0
foreach port [get_ports {in_valid in_token* in_chunk*}] {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]]
  set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
  set name [regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
  set other_loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $ready_cells || [string match "${name}_branch*" $cell]} continue
    set pin
  }]
  if {![llength $other_loads]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $other_loads \
    -buffer_name ${name}_side -net_name ${name}_side
  incr moved [llength $other_loads]
}
if {$moved} {
  detailed_placement
}
puts "place: $moved loads moved off the port nets of the in_ready path"

set_dont_touch [get_cells $ready_cells]
puts "place: [llength $ready_cells] cells of the in_ready path kept"

# Keep hold buffers off the same path. The nets from the refusal's input pins
# to their port buffers and on to the logic and the branch buffers, and every
# net that only the path's cells and in_ready load, stay as they are, so that
# hold repair for the registers behind those pins pads their own branches.
set ready_nets [get_nets -of_objects [get_ports {in_valid in_token* in_chunk* in_ready}]]
foreach port [get_ports {in_valid in_token* in_chunk*}] {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]]
  lappend ready_nets [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
}
foreach name $ready_cells {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outside [lmap load $loads {
      if {[get_full_name [get_cells -of_objects $load]] in $ready_cells} continue
      set load
    }]
    if {![llength $outside]} {
      lappend ready_nets $net
    }
  }
}
set_dont_touch $ready_nets
puts "place: [llength $ready_nets] nets of the in_ready path kept"

# Timing at SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $results/place_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/place_paths.txt

# Row input to in_ready
# The refusal path runs from the row input pins to in_ready within the two
# port budgets, so it is judged here, before the clock tree.
report_checks -to [get_ports in_ready] -path_delay max -fields {slew cap fanout input_pins} -digits 1 \
  > $results/place_in_ready.txt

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
