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
# Cells and macros fill 56% of a 6:1 core. The height is a whole number of
# row pairs, so that both rails end on the core edge.
set utilization 0.56
set aspect 6.0
set row_pair 0.54
set site_width 0.054
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Macro row
# Banks 0 to 3 stand west of the center column and 4 to 7 east of it, back
# to back. Each bank is a facing pair around a 20 um channel: the low half
# mirrored (MY) with its pins east, the high half upright (R0) with its pins
# west. The row sits across the height on an M4 track, so that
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
set m4_pitch 0.048
set row_north 5.4
set row_y [expr {round(($margin + ($core_height - $sram_height) / 2 + $row_north) / $m4_pitch) * $m4_pitch}]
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
# Row input on the north edge over the center column, output stream on the
# south edge under it, everything else on the west edge beside the strips.
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set center_ux [expr {$center_x + $center_width}]
set south_top [expr {$row_y - $keepout}]
set north_bottom [expr {$row_y + $sram_height + $keepout}]
set_io_pin_constraint -region top:$center_x-$center_ux \
  -pin_names [lsearch -all -inline -glob $port_names in_*]
set_io_pin_constraint -region bottom:$center_x-$center_ux \
  -pin_names [lsearch -all -inline -glob $port_names out_*]
set_io_pin_constraint -region left:0-$south_top \
  -pin_names [concat {clk rst_n pclk presetn} [lsearch -all -inline -glob $port_names apb_*]]
set_io_pin_constraint -region left:$north_bottom-$die_height \
  -pin_names [lsearch -all -inline -glob $port_names scan_*]
place_pins -hor_layers M4 -ver_layers M5

# Power grid
source flow/power_grid.tcl

# Scan flops
source flow/scan_insert.tcl

# Bank regions
# The cells of each bank module are held to the column of its channel, over
# the full height, so that the command, read and write registers and the
# bank's stage of both read chains stay at the SRAM pins. The column belongs
# to the bank alone.
set bank_prefixes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  regexp {bank\D*(\d+)} [$inst getName] -> bank
  regexp {^(.*\.)[^.]*_(lo|hi)(w|gh)?\.} [$inst getName] -> prefix
  dict set bank_prefixes $bank $prefix
}
set core_top [expr {round(($margin + $core_height) * $dbu)}]
dict for {bank prefix} $bank_prefixes {
  set slot [lsearch $bank_slots $bank]
  set x [expr {$margin + $slot * $bank_width + ($slot >= 4 ? $center_width : 0) + $sram_width}]
  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(($x + $channel_width) * $dbu)}] $core_top
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
      incr members
    }
  }
  puts "floorplan: region bank$bank holds $members cells"
}

# Save
write_db $results/floorplan.odb
write_def $results/floorplan.def
