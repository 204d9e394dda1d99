# UPC engine clock tree

set corners {ss ff}
source flow/setup.tcl
read_db $results/place.odb
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, so its estimate takes M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_port.tcl

# Place a clock buffer by hand and keep it
# The tree builder keeps a buffer that is wired and dont_touch, and builds
# below it. Its output net takes another name than the buffer, since a
# Verilog netlist may not give a wire and an instance the same name.
proc hand_buffer {name master x y input_net} {
  global block database dbu
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_output]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Macro row
set srams {}
set bank_prefixes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  regexp {bank\D*(\d+)} [$inst getName] -> bank
  regexp {^(.*\.)[^.]*_(lo|hi)(w|gh)?\.} [$inst getName] -> prefix
  dict set bank_prefixes $bank $prefix
  dict lappend srams $bank $inst
}
set row_middle 0.0
set channel_x {}
dict for {bank pair} $srams {
  set boxes [lmap sram $pair {$sram getBBox}]
  set low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
  dict set channel_x $bank [expr {($low + $high) / 2.0 / $dbu}]
  set row_middle [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2.0 / $dbu}]
  set row_top [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
}
set center_x [expr {([dict get $channel_x 3] + [dict get $channel_x 4]) / 2.0}]

# Reset synchronizer at its pin
# rst_n is bounded from the mean clock arrival, which leaves about 300 ps at
# SS from the pin to the first stage of its synchronizer. The placement put
# that stage by the second one in the center, 255 um away, so both stages
# move beside the pin, and repair rebuffers the path.
proc next_flop {net} {
  set seen {}
  while {[llength $net]} {
    set net [lassign $net current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      if {[$inst getName] in $seen} continue
      lappend seen [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend net [$output getNet]
        }
      }
    }
  }
  return ""
}
set reset_pin [$block findBTerm rst_n]
set first [next_flop [list [$reset_pin getNet]]]
set second [next_flop [list [[$first findITerm QN] getNet]]]
set pin_y [[$reset_pin getBBox] yMin]
set x [expr {round(2.0 * $dbu)}]
foreach stage [list $first $second] {
  $stage setLocation $x $pin_y
  incr x [expr {round(1.5 * $dbu)}]
  puts "clock: moved [$stage getName] beside rst_n"
}
detailed_placement

# Free the SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, balanced
# against nothing. They are hung on the bank trees once these stand.
set clk_net [[$block findBTerm clk] getNet]
dict for {bank pair} $srams {
  foreach sram $pair {
    [$sram findITerm clk] disconnect
  }
}

# Free the chain select registers
# Each bank's select registers launch the accumulate and drain chains, which
# cross up to three banks to the center and are the block's worst paths. The
# builder balanced them against the bank's gated registers, three buffers
# below the tap on leaves of their own, and a trial launched bank 1's 175 ps
# after the capturing registers in the center (-88 ps at global route). They
# are hung on the bank taps once the tree stands, since their own inputs come
# from the bank's command registers beside them.
set chain_selects {}
dict for {bank prefix} $bank_prefixes {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first ${prefix}select_accumulate $name] == 0 || [string first ${prefix}select_drain $name] == 0} {
      [$inst findITerm CLK] disconnect
      dict lappend chain_selects $bank $inst
    }
  }
}
if {[llength [concat {*}[dict values $chain_selects]]] != 16} {
  error "clock: found [llength [concat {*}[dict values $chain_selects]]] chain select registers, expected 16"
}

# Hand-built part of the tree
# The trunk runs from the west pin to the center of the strip in hops of
# about 96 um. In three hops, the 128 um hop along the narrower north strip
# routed to 174.5 um, over the 150 um limit. From there a
# spine in the north strip splits twice on each side and ends in a tap at
# the north end of each bank's channel, beside the SRAM clock pins. The
# center and the clk registers of the control block at the west end get
# taps of their own at the same depth. Every buffer is listed as name,
# driver, x and y.
set north_y [expr {$row_top + 5.0}]
set pin_y [expr {[[[$block findBTerm clk] getBBox] yMin] / double($dbu)}]
set west_x [expr {([dict get $channel_x 0] + [dict get $channel_x 1]) / 2.0}]
set west_spine_x [expr {([dict get $channel_x 0] + [dict get $channel_x 3]) / 2.0}]
set east_spine_x [expr {([dict get $channel_x 4] + [dict get $channel_x 7]) / 2.0}]
set plan [list \
  clock_trunk0 clk 4.0 $pin_y \
  clock_trunk1 clock_trunk0 [expr {$center_x / 4.0}] $north_y \
  clock_trunk2 clock_trunk1 [expr {2.0 * $center_x / 4.0}] $north_y \
  clock_trunk3 clock_trunk2 [expr {3.0 * $center_x / 4.0}] $north_y \
  clock_root clock_trunk3 $center_x $north_y \
  clock_spine_west clock_root $west_spine_x $north_y \
  clock_spine_east clock_root $east_spine_x $north_y \
  clock_spine_center clock_root [expr {$center_x + 2.0}] [expr {$row_middle + 20.0}] \
  clock_tap_center clock_spine_center $center_x $row_middle \
  clock_tap_west clock_spine_west0 20.0 $pin_y]
foreach side {west east} first {0 4} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set low [expr {$first + 2 * $pair}]
    set x [expr {([dict get $channel_x $low] + [dict get $channel_x [expr {$low + 1}]]) / 2.0}]
    lappend plan clock_spine_$side$pair clock_spine_$side $x $north_y
    foreach bank [list $low [expr {$low + 1}]] {
      lappend plan clock_tap_bank$bank clock_spine_$side$pair [dict get $channel_x $bank] [expr {$row_top + 2.0}]
    }
  }
}

set clock_master BUFx16f_ASAP7_75t_L
set trunk_net [odb::dbNet_create $block clock_sinks]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set hand_buffers {}
set nets [dict create clk $clk_net]
set pending $plan
while {[llength $pending]} {
  set later {}
  foreach {name driver x y} $pending {
    if {![dict exists $nets $driver]} {
      lappend later $name $driver $x $y
      continue
    }
    dict set nets $name [hand_buffer $name $clock_master $x $y [dict get $nets $driver]]
    lappend hand_buffers $name
  }
  if {[llength $later] == [llength $pending]} {
    error "clock: no driver for [lindex $later 0]"
  }
  set pending $later
}

# Move the sinks to their taps
# A bank's flops and clock gates go to its tap, other clk sinks west of
# bank 1 to the west tap, and the rest to the center tap.
set moved {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set target clock_tap_center
  if {[lindex [$inst getLocation] 0] < $west_x * $dbu} {
    set target clock_tap_west
  }
  dict for {bank prefix} $bank_prefixes {
    if {[string first $prefix $name] == 0} {
      set target clock_tap_bank$bank
    }
  }
  $iterm disconnect
  $iterm connect [dict get $nets $target]
  dict incr moved $target
}
odb::dbNet_destroy $trunk_net
dict for {tap count} $moved {
  puts "clock: $tap drives $count sinks"
}
set_dont_touch $hand_buffers

# Place the hand buffers
detailed_placement
foreach name $hand_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# Tree below the taps
# Sign-off allows 60 ps of slew at a clock pin at TT. With the builder's own
# clusters, leaf buffers behind the banks' read clock gates drove about 64
# flops each along the 84 um channel, and 520 clock pins of the first pass
# reached up to 72.6 ps at TT. Leaves of at most 16 sinks within 30 um keep
# each leaf net short.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_size 16 -sink_clustering_max_diameter 30 {*}$hook_clock_tree_options
report_cts -out_file $results/cts_report.txt

# Leaf buffers in their registers' band
# A bank's read registers, accumulate gates and write registers stand in
# regions of the floorplan, and legalization keeps cells that are not members
# out of a region. The builder's buffers join none, so a leaf buffer whose 16
# registers filled a band went to the south strip, and later legalizations
# moved it further: in release 1.1's release run four leaf buffers of banks 2
# and 6 stood 102 to 127 um from their registers, and their 56 clock pins
# reached 91.5 ps of slew at TT in sign-off (limit 60). A tree buffer whose
# sinks all stand in one region joins it and goes to the middle of its sinks,
# so that every later legalization keeps it there.
proc sink_region {inst} {
  set region ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} continue
    set sink_region [$sink getRegion]
    if {$sink_region eq "NULL" || ($region ne "" && [$sink_region getName] ne [$region getName])} {
      return ""
    }
    set region $sink_region
  }
  return $region
}
proc sink_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
}
proc sink_offset {inst} {
  global dbu
  lassign [sink_middle $inst] x y
  set box [$inst getBBox]
  return [expr {(abs([$box xMin] / 2.0 + [$box xMax] / 2.0 - $x) + abs([$box yMin] / 2.0 + [$box yMax] / 2.0 - $y)) / $dbu}]
}
#
# Repeat until no buffer joins, so that a buffer above the leaves joins too
# once all its leaf buffers have. In a trial a level-2 buffer of bank 2's
# write gate tree stood in the south strip, 100 um from its leaf buffers, and
# its nets routed to 163 and 180 um.
set band_leaves {}
set band_worst 0.0
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getRegion] ne "NULL"} continue
    set region [sink_region $inst]
    if {$region eq ""} continue
    set band_worst [expr {max($band_worst, [sink_offset $inst])}]
    $region addInst $inst
    lassign [sink_middle $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    lappend band_leaves $inst
    incr joined
  }
}
puts [format "clock: %d tree buffers joined their registers' region, the farthest was %.1f um away" \
  [llength $band_leaves] $band_worst]

# Hang the SRAMs
# Each SRAM pair gets a buffer on its bank's tap, so the SRAMs are clocked
# ahead of every flop that drives their inputs, the command and write
# registers included. The buffer keeps the 50 fF of the two clock pins off
# the tap.
dict for {bank pair} $srams {
  set pins {}
  foreach sram $pair {
    [$sram findITerm clk] connect [dict get $nets clock_tap_bank$bank]
    lappend pins [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list [dict get $channel_x $bank] [expr {$row_top + 1.0}]] -buffer_name clock_sram_bank$bank
}

# Hang the chain select registers on their taps
dict for {bank flops} $chain_selects {
  foreach flop $flops {
    [$flop findITerm CLK] connect [dict get $nets clock_tap_bank$bank]
  }
}

# The output gate's enable beside its gate
# pop, the drain's output register load, opens that register's clock gate
# and also steers the drain's occupancy, credits and buffer head, whose
# registers stand about 90 um west of the out_ready pin. Placement put the
# logic from out_ready to pop beside those registers, and the tree builder
# then moved the gate east to the root of its subtree beside the pin, so the
# enable ran west and back. The gate is clocked about 220 ps ahead of its
# registers, and out_ready arrives 380 ps after the mean clock arrival, which
# leaves the enable about 150 ps at SS. In the build of 6e0e9d9 its path took
# 154 ps over two 77 um hops, and sign-off read -9.1 ps there. Moving that
# logic beside the gate gave the enable +59.7 ps in the router's reading but
# left the western loads of pop +4.3 ps behind a repeater with 93 ps of slew.
# So the gate's enable gets a copy of its own of every cell between the pin's
# buffer and the enable, placed beside the gate, and the cells themselves
# stay where placement put them for pop's western loads. The long wires into
# the copy carry the drain's state, launched at the clock edge.
set gate [$block findInst u_drain.u_output_gate.u_cell]
if {$gate eq "NULL"} {
  error "clock: no output clock gate u_drain.u_output_gate.u_cell"
}
set port_net [[$block findBTerm out_ready] getNet]
set port_buffers [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}]
set from_pin [lmap cell [get_fanout -from [get_ports out_ready] -only_cells] {get_full_name $cell}]
set enable_cone {}
foreach cell [get_fanin -to [get_pins u_drain.u_output_gate.u_cell/ENA] -only_cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$name ni $from_pin || $name in $port_buffers || $inst eq "NULL"} continue
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  lappend enable_cone $inst
}
if {![llength $enable_cone]} {
  error "clock: no cell between out_ready's buffer and the output gate's enable"
}
# A copy of each cell with a net of its own at its output
lassign [$gate getLocation] gate_x gate_y
set copy_of {}
set copy_net {}
set index 0
foreach inst $enable_cone {
  set copy [odb::dbInst_create $block [$inst getMaster] output_gate_enable$index]
  set output_net [odb::dbNet_create $block output_gate_enable${index}_output]
  $copy setLocation $gate_x $gate_y
  $copy setPlacementStatus PLACED
  dict set copy_of [$inst getName] $copy
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set copy_net [[$iterm getNet] getName] $output_net
      [$copy findITerm [[$iterm getMTerm] getName]] connect $output_net
    }
  }
  incr index
}
# Inputs from another cell of the cone take its copy's output, the others
# the same net as the cell
foreach inst $enable_cone {
  set copy [dict get $copy_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $copy_net [$net getName]]} {
      set net [dict get $copy_net [$net getName]]
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
}
set enable [$gate findITerm ENA]
set enable_net [$enable getNet]
if {![dict exists $copy_net [$enable_net getName]]} {
  error "clock: the output gate's enable is not driven from the cone of out_ready"
}
$enable disconnect
$enable connect [dict get $copy_net [$enable_net getName]]
set farthest 0.0
foreach inst $enable_cone {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
}
puts [format "clock: the output gate's enable has copies of the %d cells from out_ready's buffer, which stand up to %.1f um from the gate" \
  [llength $enable_cone] $farthest]

# Legalize the tree
detailed_placement
set band_worst 0.0
foreach inst $band_leaves {
  set band_worst [expr {max($band_worst, [sink_offset $inst])}]
}
puts [format "clock: legalized, the farthest of those leaf buffers stands %.1f um from the middle of its sinks" $band_worst]

# Timing after the tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/upc_func.sdc
estimate_parasitics -placement
source flow/row_budgets.tcl
restate_row_budgets
puts "clock: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS and hold at FF
# scan_en is free during hold repair, so that the shift paths between
# neighbouring scan flops get their padding too. The margins cover the step
# from estimated to extracted wires.
repair_design -max_wire_length $max_wire_um
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Timing at SS and FF
estimate_parasitics -placement
puts "clock: after repair"
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $results/cts_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $results/cts_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $results/cts_paths.txt

# Save
write_db $results/cts.odb
write_def $results/cts.def
