# UPC engine routed design check

set corners {ss ff}
source flow/setup.tcl
read_db $results/$::env(CI_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/upc_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc judge {name count detail} {
  global faults
  if {$count > 0} {
    lappend faults $name
    puts "flow_ci: FAIL $name: $count $detail"
  } else {
    puts "flow_ci: pass $name"
  }
}

# Unconstrained endpoints
set report $results/ci_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set lines [split [string trim [read [set file [open $report]]]] \n]
close $file
judge unconstrained [llength [lsearch -all -regexp $lines {\S}]] "lines in $report"

# Macros inside the core, on the grid and apart
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
    puts "flow_ci: macro [$inst getName] outside the core, off the grid or not fixed"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr illegal
      puts "flow_ci: macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}
judge macros $illegal "illegal macros"

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
judge supplies $open "supply pins on no net"

# Routes
# Every signal net with a driver and a load needs wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
judge routes $unrouted "signal nets without wire"

# Router design rules
set markers [drt::check_drc -output_file $results/ci_drc.rpt]
set file [open $results/ci_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
judge drc $violations "violations in $results/ci_drc.rpt"

# Slack on extracted wires
# A negative slack passes only while signoff/pending lists the slack check.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/row_budgets.tcl
restate_row_budgets
set pending ""
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  set pending [read $file]
  close $file
}
set listed [regexp -line {^upc(-\S+)?:slack(\s|:)} $pending]
foreach corner $corners {
  foreach side {max min} {
    set slack [worst_slack -$side -corner $corner]
    puts [format "flow_ci: %s %s worst slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < 0 && !$listed} {
      judge slack_${corner}_$side 1 "negative slack not listed in signoff/pending"
    }
  }
}

if {[llength $faults]} {
  puts "flow_ci: FAIL [join $faults {, }]"
  exit 1
}
puts "flow_ci: PASS"
