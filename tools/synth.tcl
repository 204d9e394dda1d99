# UPC engine synthesis

# Arguments: output folder, then the RTL files in reading order
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 8

# Libraries at SS, LVT and RVT
# The first file sets the units (ps, fF). SLVT is left to repair in layout.
foreach flavor {R L} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which layout
# swaps for SDFH. Scan flops and clock gates come only from the RTL or layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers
# Keep every register of the RTL under its own name and polarity, so that
# the equivalence and structure checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Bank border
# Keep upc_bank whole, so that each bank's stage of the read chains stays in
# the bank. Flat synthesis merges the four stages of a side into one OR at the
# center, which brings every bank's 512 read bits into the center instead of
# one chain of 512.
set_keep_hierarchy upc_bank

# Readiness pin
# Build the logic from the row inputs to in_ready apart, for the shortest
# path, since it has about 110 ps between the two port budgets.
set_keep_hierarchy upc_in_ready

# Design
read_rtl -top upc {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/upc_func.sdc

# Build
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist -flat -paths $out_dir/synth.v
