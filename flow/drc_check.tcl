# UPC engine routing rule check

source flow/setup.tcl
set from [expr {[info exists ::env(DRC_FROM)] ? $::env(DRC_FROM) : "final"}]
set database [expr {[info exists ::env(DRC_DB)] ? $::env(DRC_DB) : "$results/$from.odb"}]
set report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$results/${from}_drc_check.rpt"}]
read_db $database

# Layers as the router had them
set_routing_layers -signal M2-M7 -clock M4-M7

# Check the whole block
set start [clock milliseconds]
drt::check_drc -output_file $report
puts [format "drc_check: %s checked in %.1f s, report %s" $database \
  [expr {([clock milliseconds] - $start) / 1000.0}] $report]
