# UPC engine ECO on the routed design

set corners {ss ff}
source flow/setup.tcl
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/upc_func.sdc
source flow/row_budgets.tcl
source $platform/setRC.tcl
derate_routed_wires
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
puts "eco: timing before the ECO"
puts [format "worst slack max %.2f at SS" [worst_slack -max -corner ss]]
puts [format "worst slack min %.2f at FF" [worst_slack -min -corner ff]]

# Threshold voltage recovery
# SLVT cells go to LVT, the most slack first, until SLVT holds at most 24%
# of the cells, which leaves room below the specification's 28% for the
# buffers of the wire repair. Both flavors share one footprint, so the
# routes stand. When a batch takes setup below the margin, the swapped cells
# on the failing paths go back to SLVT and stay there.
set vt_limit_percent 24.0
set vt_setup_margin $routed_setup_margin

proc output_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      return -1e30
    }
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc swap_flavor {inst flavor} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] _ASAP7_75t_$flavor name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc recover_vt {block limit_percent margin} {
  set cell_count 0
  set slvt_cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    incr cell_count
    if {$flavor eq "SL" && ![$inst isDoNotTouch]} {
      lappend slvt_cells $inst
    }
  }
  set limit [expr {int($cell_count * $limit_percent / 100.0)}]
  puts "eco: SLVT [llength $slvt_cells] of $cell_count cells, limit $limit"

  set kept {}
  set swapped 0
  foreach threshold {100 70 50 40 30 25 20 15 10} {
    set needed [expr {[llength $slvt_cells] - $swapped - $limit}]
    if {$needed <= 0} break
    set candidates {}
    foreach inst $slvt_cells {
      if {[dict exists $kept $inst] || ![string match *_SL [[$inst getMaster] getName]]} continue
      set slack [output_slack $inst]
      if {$slack > $threshold && $slack < 1e29} {
        lappend candidates [list $inst $slack]
      }
    }
    set batch [lmap item [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$needed - 1}]] {lindex $item 0}]
    foreach inst $batch {
      swap_flavor $inst L
    }

    # Give back the cells on failing paths
    set given_back 0
    while {[worst_slack -max] < $margin} {
      set back {}
      foreach inst $batch {
        if {[string match *_L [[$inst getMaster] getName]] && [output_slack $inst] < $margin + 10.0} {
          lappend back $inst
        }
      }
      if {![llength $back]} break
      foreach inst $back {
        swap_flavor $inst SL
        dict set kept $inst 1
      }
      incr given_back [llength $back]
    }
    incr swapped [expr {[llength $batch] - $given_back}]
    puts [format "eco: cells above %d ps: %d to LVT, %d back to SLVT, setup %.1f ps, hold %.1f ps" \
      $threshold [llength $batch] $given_back [worst_slack -max] [worst_slack -min]]
  }
  set left [expr {[llength $slvt_cells] - $swapped}]
  puts [format "eco: SLVT %d of %d cells (%.1f%%)" $left $cell_count [expr {100.0 * $left / $cell_count}]]
}

recover_vt $block $vt_limit_percent $vt_setup_margin

# Long routed wires
# The specification allows 150 um of routed wire between drivers. Splitting
# every routed net over the limit by a buffer halfway took setup on
# extracted wires from +7.1 to -34.1 ps on the second pass (run record
# "Second pass"), so only the nets whose routed path from the driver to the
# farthest load passes the limit are cut, at the middle of that path, and
# the slack at each cut is reported before and after.
set wire_limit_um 150.0
set cut_lef [concat $platform/lef/asap7_tech_1x_201209.lef \
  [lmap flavor {R L SL} {string cat $platform/lef/asap7sc7p5t_28_ $flavor _1x_220121a.lef}] \
  $platform/lef/fakeram7_256x256.lef]

proc find_cuts {def_file cut_file} {
  global cut_lef wire_limit_um
  exec python3 flow/long_net_cuts.py --def $def_file --lef {*}$cut_lef --limit $wire_limit_um \
    > $cut_file 2>@ stdout
  set cuts {}
  set stream [open $cut_file]
  foreach line [split [read $stream] \n] {
    if {[llength $line]} {
      lappend cuts $line
    }
  }
  close $stream
  return $cuts
}

proc driver_slack {net_name} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    return "none"
  }
  return [format %.1f [get_property $pins slack_max]]
}

# Put a buffer at each cut and move the loads beyond it
set cut_count 0
proc cut_nets {block cuts} {
  global cut_count
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  foreach cut $cuts {
    set index $cut_count
    set loads [lassign $cut net_name length x y]
    set region ""
    if {[string match region=* [lindex $loads end]]} {
      set region [string range [lindex $loads end] 7 end]
      set loads [lrange $loads 0 end-1]
    }
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $master wire_cut$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    # A cut over a region stands in it as a member, or legalization would
    # push it out
    if {$region ne ""} {
      [$block findRegion $region] addInst $buffer
    }
    set output [odb::dbNet_create $block wire_cut${index}_output]
    foreach load $loads {
      set split [string last / $load]
      set inst [$block findInst [string range $load 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $load [expr {$split + 1}] end]]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "eco: wire_cut$index on $net_name ($length um) at [format {%.1f %.1f} $x $y][expr {$region ne "" ? " in $region" : ""}], [llength $loads] loads moved, slack [driver_slack $net_name] ps"
    incr cut_count
  }
}

# Port registers far from the center column
# Sign-off holds the clk registers on port paths within 42.35 ps of their
# mean arrival. Placement can draw one far from the column that the center
# tap serves: u_in.count_beat_in, whose only load is the APB event register,
# went 190 um west and its clock came 65 ps after the mean. A port register
# more than 100 um from the column moves to the column's edge at its height
# and shares the clock net of the nearest port register behind the same
# clock gate or port, and the round routes its nets and both clock nets
# again.
set reentry_nets {}

# The clock gate or port that a clock net comes from, through the tree's
# buffers and inverters: {gate NAME} or {port NAME}
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return [list port [[lindex $bterms 0] getName]]
      }
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: clock net without a driver or port"
}

proc move_port_registers {block} {
  global reentry_nets
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {[string match u_bank3.* [$inst getName]]} {
      lappend west [[$inst getBBox] xMax]
    } elseif {[string match u_bank4.* [$inst getName]]} {
      lappend east [[$inst getBBox] xMin]
    }
  }
  set column_low [tcl::mathfunc::max {*}$west]
  set column_high [tcl::mathfunc::min {*}$east]
  set reach [expr {round(100.0 * $dbu)}]
  set edge [expr {round(1.0 * $dbu)}]
  set port_pins [concat [get_fanout -from [get_ports in_* -filter "direction==input"] -endpoints_only] \
    [get_fanin -to [get_ports {out_* in_ready} -filter "direction==output"] -startpoints_only]]
  set registers {}
  foreach cell [lsort -unique [get_cells -quiet -of_objects $port_pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x < $column_low - $reach} {
      set x [expr {$column_low + $edge}]
    } elseif {$x + $width > $column_high + $reach} {
      set x [expr {$column_high - $width - $edge}]
    } else {
      continue
    }
    $inst setLocation $x $y

    # Take out the buffers that led to its old place, on its data input and
    # output, so that repair sizes both paths for the new one
    set chain {}
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      lappend chain [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq "" || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
      lappend chain [$load getName]
      set net [[$load findITerm Y] getNet]
    }
    if {[llength $chain]} {
      remove_buffers {*}$chain
    }
    foreach pin {D QN} {
      lappend reentry_nets [[[$inst findITerm $pin] getNet] getName]
    }
    # Share the clock net of the nearest port register, whose arrival is
    # near the mean, among those behind the same clock gate or port: a
    # register taken onto another gate's clock would load only while that
    # gate is open
    set source [clock_source [$clock getNet]]
    set nearest [lindex [lsort -real -index 0 [lmap other $registers {
      if {$other eq $inst} continue
      if {[clock_source [[$other findITerm CLK] getNet]] ne $source} continue
      lassign [$other getLocation] other_x other_y
      list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other
    }]] 0 1]
    if {$nearest eq ""} {
      error "eco: no port register behind [lindex $source 1] to share its clock with [$inst getName]"
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    # Stand beside that register, so that its leaf net grows by a few um
    # only; legalization finds the free site
    $inst setLocation {*}[$nearest getLocation]
    lappend reentry_nets [[$clock getNet] getName] [$clock_net getName]
    $clock disconnect
    $clock connect $clock_net
    lassign [$inst getLocation] x y
    puts [format "eco: moved %s to %.1f %.1f, clocked with %s beside it, %d buffers to its old place taken out" \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$nearest getName] [llength $chain]]
  }
}

# Registers far from their clock buffer
# Setup repair after the tree can move a register far from the leaf buffer
# that clocks it: in the build of f3dd8c2 it took u_apb.u_main.events[0]
# 165 um from its leaf, and the clock net routed to 177 um, which the cuts
# leave alone. Such a register shares the clock net of the nearest register
# behind the same clock gate or port, and a leaf buffer left without sinks
# is taken out.
proc rehang_far_registers {block} {
  global reentry_nets
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(100.0 * $dbu)}]
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $reach} continue
    set source [clock_source $net]
    set best ""
    set best_distance 0
    foreach other $registers {
      if {$other eq $inst} continue
      set other_net [[$other findITerm CLK] getNet]
      if {$other_net eq $net || [clock_source $other_net] ne $source} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    set clock_net [[$best findITerm CLK] getNet]
    lappend reentry_nets [$net getName] [$clock_net getName]
    $clock disconnect
    $clock connect $clock_net
    set left [expr {[llength [$net getITerms]] - 1}]
    puts [format "eco: %s clocked with %s, %.1f um away, instead of %s at %.1f um" [$inst getName] [$best getName] \
      [expr {$best_distance / double($dbu)}] [$buffer getName] \
      [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]]
    if {$left == 0} {
      set input_net [[$buffer findITerm A] getNet]
      lappend reentry_nets [$input_net getName]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      set net_name [$net getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set reentry_nets [lsearch -all -inline -not -exact $reentry_nets $net_name]
    }
  }
}

proc long_routed_nets {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] > $limit_um * $dbu} {
      lappend found $net
    }
  }
  return $found
}

# One round of repair on the routed design
# Fillers leave the rows first, and only new and resized cells move. The
# wires of every net whose pins changed or moved are removed, and the router
# connects them again around the wires that stand.
# Clock pin slew
# Sign-off allows 60 ps of slew at a clock pin at TT. In the working build of
# 01fea46 the leaf buffers (BUFx6f) of bank 3's read band drove their 16
# registers each at up to 61.8 ps at TT and 72.3 ps at SS in the router's
# reading, and sign-off read 61.9 ps at TT on the same leaves of the build
# before it. A tree buffer whose registers' clock pins read over 64 ps at SS,
# about 55 ps at TT, takes a larger size from the tree's list (six leaves of
# bank 3 on that build), and its round routes their nets again.
set clock_slew_limit_ps 64.0
set clock_sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
proc upsize_slow_clock_buffers {block} {
  global clock_sizes clock_slew_limit_ps
  set resized 0
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![dict exists $clock_sizes $master] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $clock_slew_limit_ps} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_sizes $master]]
    puts [format "eco: %s (%s, %.1f ps at its clock pins) to %s" [$inst getName] $master $slew [dict get $clock_sizes $master]]
    incr resized
  }
  puts [format "eco: %d tree buffers resized, the worst clock pin read %.1f ps at SS" $resized $worst]
}

proc eco_round {block round {repair 1} {cuts {}} {moves 0} {clock_sizes 0}} {
  global max_wire_um reentry_nets
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  cut_nets $block $cuts
  if {$moves} {
    move_port_registers $block
    rehang_far_registers $block
  }
  if {$clock_sizes} {
    upsize_slow_clock_buffers $block
  }
  # Slew and load keep a margin of 10% below their limits, which sign-off's
  # extraction reads a little higher than the router's.
  if {$repair} {
    repair_design -max_wire_length $max_wire_um -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::routed_setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports scan_en]
  }
  # Only the cells locked here are unlocked again: taps and end caps stand
  # LOCKED from the floorplan and must keep their places. A cell that this
  # round moved, such as a port register, is legalized with the new ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation] \
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The locked cells can leave a new or grown cell no legal site nearby, and
  # the placer then leaves it overlapping. Only then a second pass with
  # nothing locked moves what still overlaps, and the nets of every cell that
  # moved are routed again with the rest.
  if {[catch {check_placement} message]} {
    puts "eco: round $round, placement not legal with the unchanged cells locked ($message), placing again"
    detailed_placement
  }
  set touched {}
  foreach name $reentry_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set touched $name $net
    }
  }
  set reentry_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_drc.rpt -verbose 1
}

# One round of repair after the threshold voltage recovery, then the repair
# on extracted wires.
eco_round $block 1 1 [find_cuts $results/route.def $results/eco_cuts1.txt] 1

# Later rounds cut the nets that the previous round's routes made long. In
# the build of f3dd8c2 the second round's routes left 12 signal nets over the
# limit, so up to four rounds run.
for {set round 2} {$round <= 4} {incr round} {
  write_def $results/eco_round.def
  set cuts [find_cuts $results/eco_round.def $results/eco_cuts$round.txt]
  file delete $results/eco_round.def
  if {![llength $cuts]} break
  eco_round $block $round 1 $cuts
}
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
for {set index 0} {$index < $cut_count} {incr index} {
  puts "eco: slack through wire_cut$index after the cuts [driver_slack wire_cut${index}_output] ps"
}
puts "eco: [llength [long_routed_nets $wire_limit_um]] routed nets over $wire_limit_um um of wire left"
eco_round $block clock 0 {} 0 1
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
hook_routed_repair $rules

# The repair on extracted wires can leave a cell overlapping when it takes a
# round back, so one more round legalizes and routes without repair.
eco_round $block 3 0

# Fill
filler_placement [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose

# Threshold voltage of the new cells
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
recover_vt $block $vt_limit_percent $vt_setup_margin
drt::check_drc -output_file $results/eco_drc_final.rpt

# Save
write_db $results/eco.odb
write_def $results/eco.def

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $rules
restate_row_budgets
puts "eco: timing after the ECO"
puts [format "worst slack max %.2f at SS" [worst_slack -max -corner ss]]
report_tns -max
puts [format "worst slack min %.2f at FF" [worst_slack -min -corner ff]]
report_tns -min
