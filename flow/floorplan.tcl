# UPC engine floorplan

source flow/setup.tcl

# Netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_verilog $results/synth.v
link_design upc
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl

# Measure the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is held at the one of the RTL freeze, so that the edges, the
# macro row and the pins stay where integration has them. It gave a 6:1
# core with the synthesized cells and macros at 56%. The height is a whole
# number of row pairs, so that both rails end on the core edge.
set die_width 765.666
set die_height 129.600
set margin 1.08
set core_width 763.506
set core_height 127.440
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um, %.1f%% filled" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Macro row
# Banks 0 to 3 stand west of the center column and 4 to 7 east of it, back
# to back. Each bank is a facing pair around a 20 um channel: the low half
# mirrored (MY) with its pins east, the high half upright (R0) with its pins
# west. The row sits on an M4 track (y = 28.224 um, 588 tracks), so that
# the pins meet the tracks. It stands 5.4 um north of the middle: the south
# strip carries the drain chain and the output stream and ran at 76% of its
# M4 tracks with the row in the middle, the north strip at 37%.
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel_width 20.0
set bank_width [expr {2 * $sram_width + $channel_width}]
set bank_slots {0 1 2 3 4 5 6 7}
set center_width [expr {$core_width - 8 * $bank_width}]
set center_x [expr {$margin + 4 * $bank_width}]
set row_y 28.224
puts [format "floorplan: bank %.2f um, center column %.2f um, macro row at y %.3f um" \
  $bank_width $center_width $row_y]

# Place each SRAM by the bank and half in its name
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank] || ![regexp {_(lo|hi)(w|gh)?\M} $name -> half]} {
    error "floorplan: can't tell the bank and half of $name"
  }
  set slot [lsearch $bank_slots $bank]
  set x [expr {$margin + $slot * $bank_width}]
  if {$slot >= 4} {
    set x [expr {$x + $center_width}]
  }
  if {$half eq "lo"} {
    place_macro -macro_name $name -location [list $x $row_y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $sram_width + $channel_width}] $row_y] -orientation R0 -exact
  }
  incr placed
}
if {$placed != 16} {
  error "floorplan: placed $placed SRAMs, expected 16"
}

# Rows and taps
# Rows stop 1 um short of every macro, which keeps cells off the pin edges
# and leaves 18 um of rows in each channel.
set keepout 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

# Pins
# The row input stands on the north edge over the center column, with
# in_valid, in_token, in_chunk and in_ready within 6 um of each other in its
# middle, so that the refusal logic can stand under them (the path from those
# inputs to in_ready has about 110 ps at SS). The output stream stands on the
# south edge under the column, and the clocks, resets, APB and scan ports on
# the west edge beside the strips. Every pin is placed where release 1.1 put
# it, from the table of that release's abstract, because integration holds
# that abstract and the pin placer moves pins whenever the netlist changes.
set pin_table flow/frozen_pins.txt
set placed_pins 0
foreach line [split [read [open $pin_table]] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: $pin_table names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed_pins
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
if {$placed_pins != $signal_ports} {
  error "floorplan: placed $placed_pins pins from $pin_table, the netlist has $signal_ports signal ports"
}
puts "floorplan: $placed_pins pins placed from $pin_table"

# Power grid
source flow/power_grid.tcl

# Scan flops
source flow/scan_insert.tcl

# Bank regions
# The cells of each bank module are held to the column of its channel, so
# that the command, read and write registers stay at the SRAM pins. Each bus
# that crosses the macro row between channels keeps a band of its own, with
# the bits in one order in every bank, so that a hop between neighbouring
# banks is a nearly straight run of about 87 um. With both read chain stages
# free over the channel's height, the drain chain's hops climbed over the
# macros beside the accumulate chain's and routed up to 229 um.
set bank_prefixes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  regexp {bank\D*(\d+)} [$inst getName] -> bank
  regexp {^(.*\.)[^.]*_(lo|hi)(w|gh)?\.} [$inst getName] -> prefix
  dict set bank_prefixes $bank $prefix
}

# Find the gates of a read chain stage
# They are the loads of the stage's select register, through the buffers and
# inverters of the select net. Each one's bit is that of the read register
# on its other input, and the cells from that register to the gate are
# returned with it.
proc stage_gates {block flop_name} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "$flop_name\$*" [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "floorplan: no register $flop_name"
  }
  set select_nets [list [[$flop findITerm QN] getNet]]
  set gates {}
  for {set index 0} {$index < [llength $select_nets]} {incr index} {
    foreach iterm [[lindex $select_nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend select_nets [[$load findITerm Y] getNet]
      } else {
        dict set gates $load 1
      }
    }
  }
  set stages {}
  foreach gate [dict keys $gates] {
    set found ""
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] in $select_nets} continue
      set path {}
      while {[$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        lappend path $source
        if {[regexp {read_data\\?\[(\d+)\\?\]} [$source getName] -> bit]} {
          set found [list $bit $path]
          break
        }
        if {![regexp {^(INV|BUF)} [[$source getMaster] getName]]} break
        set iterm [$source findITerm A]
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "floorplan: no read register behind [$gate getName] of $flop_name"
    }
    dict set stages $gate $found
  }
  return $stages
}

proc add_region {block name x0 y0 x1 y1 cells} {
  global dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $cells {
    $region addInst $inst
  }
}

# Read pins by group
# A half's read pins stand on its inner edge from the bottom of the macro up,
# at the same height in both halves and in every bank. Each group of 32 bits
# gets a band of its own.
set half_bits 256
set group_bits 32
set groups [expr {$half_bits / $group_bits}]
set group_y {}
for {set group 0} {$group < $groups} {incr group} {
  set first [[$sram_master findMTerm "rd_out\[[expr {$group * $group_bits}]\]"] getBBox]
  set last [[$sram_master findMTerm "rd_out\[[expr {($group + 1) * $group_bits - 1}]\]"] getBBox]
  lappend group_y [expr {$row_y + [$first yMin] / double($dbu) - 0.3}] [expr {$row_y + [$last yMax] / double($dbu) + 0.3}]
}
set read_top [lindex $group_y end]

# Place the stages by band
# A group's read registers and accumulate gates stand in the channel beside
# its read pins, where the accumulate hops cross over the macros on M6. Its
# drain gates stand in the south strip under the channel, group 0 next to
# the row, where the drain hops run along the strip. The regions split the
# column without overlap, and the bank's other cells keep the channel above
# the read pins.
set strip_top [expr {$row_y - $keepout}]
set strip_band [expr {($strip_top - $margin) / $groups}]
dict for {bank prefix} $bank_prefixes {
  set slot [lsearch $bank_slots $bank]
  set x [expr {$margin + $slot * $bank_width + ($slot >= 4 ? $center_width : 0) + $sram_width}]
  set staged {}
  foreach chain {accumulate drain} {
    set members {}
    dict for {gate found} [stage_gates $block ${prefix}select_$chain] {
      lassign $found bit path
      set group [expr {($bit % $half_bits) / $group_bits}]
      set cells [expr {$chain eq "accumulate" ? [list $gate {*}$path] : [list $gate]}]
      foreach cell $cells {
        if {![dict exists $staged [$cell getName]]} {
          dict lappend members $group $cell
          dict set staged [$cell getName] 1
        }
      }
    }
    # Keep the read clock gate in the middle of the read registers that it
    # clocks. Above the read pins, with the rest of the bank, it sat 85 um
    # from them, and their tree ran up to 186 um across the column.
    if {$chain eq "accumulate"} {
      set gate [$block findInst ${prefix}u_read_gate.u_cell]
      if {$gate eq "NULL"} {
        error "floorplan: no read clock gate in bank $bank"
      }
      dict lappend members [expr {$groups / 2}] $gate
      dict set staged [$gate getName] 1
    }
    for {set group 0} {$group < $groups} {incr group} {
      set cells [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
      if {[llength $cells] < 2 * $group_bits} {
        error "floorplan: bank $bank $chain group $group has [llength $cells] cells"
      }
      if {$chain eq "accumulate"} {
        lassign [lrange $group_y [expr {2 * $group}] [expr {2 * $group + 1}]] y0 y1
      } else {
        set y1 [expr {$strip_top - $group * $strip_band}]
        set y0 [expr {$y1 - $strip_band}]
      }
      add_region $block bank${bank}_${chain}$group $x $y0 [expr {$x + $channel_width}] $y1 $cells
    }
  }

  # Hold the rest of the bank above the read pins
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock] && ![dict exists $staged [$inst getName]]} {
      lappend cells $inst
    }
  }
  add_region $block bank$bank $x $read_top [expr {$x + $channel_width}] [expr {$margin + $core_height}] $cells
  puts "floorplan: bank$bank holds [llength $cells] cells above its read pins and [dict size $staged] in bands"
}

# Save
write_db $results/floorplan.odb
write_def $results/floorplan.def
