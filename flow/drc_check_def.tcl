# UPC engine routing rule check of a written DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

# Check the whole block
set start [clock seconds]
drt::check_drc -output_file $::env(CHECK_REPORT)
puts "drc_check_def: $::env(CHECK_DEF) checked in [expr {[clock seconds] - $start}] s, report $::env(CHECK_REPORT)"
