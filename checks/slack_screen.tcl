# Setup endpoints of a layout that a shorter period would break, grouped by unit, at SS
#
# An endpoint is listed when its slack is below the period cut that reaches it: the AXI period's
# cut on paths launched and captured by axi_clk (ports included), the core period's on every other
# path, crossings among them because they are timed at one core period.

set thresholds [dict create clk $::env(CORE_CUT) axi_clk $::env(AXI_CUT)]
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
file delete $report_file
source flow/$::env(BLOCK)/setup.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
source checks/load_design.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
source flow/lib/flow_checks.tcl
read_constraints_strictly $::env(SDC)
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  estimate_parasitics -placement
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_property $clock full_name]
}

proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  set unit [lindex $parts 0]
  if {[regexp {^g_pair} $unit] || [regexp {^g_stage} [lindex $parts 1]]} {
    set unit "[regsub {\[[0-9]+\]} $unit {[*]}].[regsub {\[[0-9]+\]} [lindex $parts 1] {[*]}]"
  }
  return $unit
}

set cut [tcl::mathfunc::max {*}[dict values $thresholds]]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $cut]
set units [dict create]
set listed 0
foreach path $paths {
  set slack [get_property $path slack]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set limit [expr {$launch eq "axi_clk" && $capture eq "axi_clk" ? [dict get $thresholds axi_clk] \
                                                                  : [dict get $thresholds clk]}]
  if {$slack >= $limit} {
    continue
  }
  incr listed
  set endpoint [get_full_name [get_property $path endpoint]]
  set key "[unit_of $endpoint] $launch>$capture"
  if {![dict exists $units $key] || $slack < [lindex [dict get $units $key] 1]} {
    set count [expr {[dict exists $units $key] ? [lindex [dict get $units $key] 0] : 0}]
    dict set units $key [list [expr {$count + 1}] $slack $endpoint $limit]
  } else {
    dict set units $key [lreplace [dict get $units $key] 0 0 [expr {[lindex [dict get $units $key] 0] + 1}]]
  }
}

set rows {}
dict for {key value} $units {
  lappend rows [concat [split $key] $value]
}
set out [open $report_file w]
puts $out "Setup screen at SS: $::env(DESIGN_DB), $::env(SDC)"
puts $out "Cut: $::env(CORE_CUT) ps for clk and crossing paths, $::env(AXI_CUT) ps for axi_clk to axi_clk."
puts $out "Endpoints below the cut: $listed"
puts $out [format "%-40s %-18s %6s %9s %9s  %s" unit clocks ends "worst" "after cut" "worst endpoint"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit clocks count slack endpoint limit
  puts $out [format "%-40s %-18s %6d %9.1f %9.1f  %s" $unit $clocks $count $slack [expr {$slack - $limit}] $endpoint]
}
close $out
puts "slack screen: $listed endpoints below the cut, report $report_file"
