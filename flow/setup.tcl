# UPC engine layout setup

# Paths
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Timing libraries
# The first file sets the units (ps, fF). SLVT is read so that repair can
# use it, and the SRAM model has only a typical view, which serves every
# corner. Stages up to placement time SS alone. Later stages set corners to
# {ss ff} before this file, and each corner then gets its own libraries.
# The FF corner ships two versions of some groups, so every file is named
# by its date, as sign-off reads them.
if {![info exists corners]} {
  set corners {ss}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [string toupper $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor {R L SL} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$date.lib.gz
    }
  }
  read_liberty {*}$corner_option $lib_dir/fakeram7_256x256.lib
}

# Cells
# Keep every register and clock gate out of SLVT, so that the hold margin at
# the SRAM inputs, clocked one buffer level early, stays at FF.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Wire length
# The specification allows 150 um of routed wire from a driver to its
# farthest load. Repair spaces repeaters on placement estimates, and the
# routes of the first pass ran up to 45% longer than those (218 um on nets
# that repair had left at 150 um), so repair aims at 100 um, and setup
# repair at placement and after the tree keeps those repeaters. The read
# chains cross the macro row in hops of about 87 um, with no rows under the
# macros for a repeater halfway. Repair at 80 um put the accumulate hops'
# repeaters in the strips and lost 1.36 ns after the tree, and repair at 60 um
# on global routes split bent routes again each round and lost 311 ps (run
# records "Third pass" and "Bands across the macro row").
set max_wire_um 100

# Routed wires as sign-off reads them
# Sign-off's extraction reads long wires, the clock trunk's above all,
# slower than the router's. On the build of 6e0e9d9, of the 856 setup ends
# that both read within 60 ps at SS, sign-off read the median 9 ps better,
# but the read chains launched from the eastern banks up to 25 ps worse.
# With the repair on routed wires aiming at 15 ps, the router read every
# register end at +13.5 ps or more, and sign-off read -2.6 ps on bank 0's
# drain chain, 28 ps worse: 21.6 ps later at the launching register, at the
# end of the western clock spine, 13.9 ps slower on the chain's hops and 7.2
# ps later at the capturing register in the center. A run aiming at 30 ps
# got no further than +12.3 ps in the router's reading. On that build, every
# wire's delay derated early and late by 1.20 over the constraints' derates
# (0.95 early, 1.05 late) left the router's reading at most 9.2 ps better
# than sign-off's at the 418 setup ends below 40 ps in sign-off's reading,
# and worse than it at 99% of them. The repair on routed wires, and the
# threshold voltage recovery after it, time with that derate and aim at 10
# ps of setup at SS (run record "Layout of the repaired RTL"). The final
# report and the flow's checks read the constraints as they stand.
set routed_setup_margin 10.0
set routed_net_derate 1.20
proc derate_routed_wires {} {
  set_timing_derate -late -net_delay [expr {1.05 * $::routed_net_derate}]
  set_timing_derate -early -net_delay [expr {0.95 * $::routed_net_derate}]
  puts "derate: wire delays at $::routed_net_derate times the constraints' derates for repair on routed wires"
}

# Tool settings
# A stage calls these hooks where the layout tool has options of its own.
# Without a hook file the stages run on plain commands.
set hook_clock_tree_options {}
proc hook_global_route_repair {} {}
proc hook_routed_repair {rules} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
