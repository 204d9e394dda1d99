# UPC engine final views

set corners {ss ff}
source flow/setup.tcl
read_db $results/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl

# Database, layout and netlist
# The netlist leaves out the cells without logic, as sign-off and the
# equivalence check read it.
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Parasitics
# The kit has one set of extraction rules, which serves both corners.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
source flow/row_budgets.tcl
restate_row_budgets

# Reports at SS and FF
# Setup is judged at SS and hold at FF, but both are written for each.
set summary [open $results/final_summary.txt w]
foreach corner $corners {
  set report $results/final_$corner.txt
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end > $report
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $report
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $report
  report_checks -corner $corner -path_delay min -format full_clock_expanded -digits 1 >> $report
  report_clock_skew -corner $corner >> $report
  foreach side {max min} {
    set line [format "%s %s worst %.1f ps, total %.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    puts "final: $line"
    puts $summary $line
  }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.txt
close $summary
