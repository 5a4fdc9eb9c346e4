# One corner, one mode and one layout on extracted parasitics, for the crossing checks

foreach name {CORNER MODE SDC SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts [format "%-4s %-18s %s" FAIL $check_name "$name is not set"]
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set spef $::env(SPEF)
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
file delete $report_file
source flow/$::env(BLOCK)/setup.tcl

# One corner a session
if {$corner eq "SS"} {
  set delay max
  set check setup
} elseif {$corner eq "FF"} {
  set delay min
  set check hold
} else {
  puts [format "%-4s %-18s %s" FAIL $check_name "unknown corner '$corner' (SS or FF)"]
  exit 1
}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file readable $lib]} {
    puts [format "%-4s %-18s %s" FAIL libraries "cannot read $lib"]
    exit 1
  }
  read_liberty $lib
}
source checks/load_design.tcl

# Parasitics
if {![file readable $spef]} {
  check_line FAIL parasitics "cannot read $spef"
  exit 1
}
if {[catch {read_spef $spef} result]} {
  check_line FAIL parasitics "$spef: $result"
  exit 1
}

# Constraints
set ::clock_tree_built 1
source flow/lib/flow_checks.tcl
if {[catch {read_constraints_strictly $sdc} result]} {
  check_line FAIL constraints "$sdc: $result"
  exit 1
}
foreach clock {clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    check_line FAIL clocks "$sdc defines no clock $clock"
    exit 1
  }
}
