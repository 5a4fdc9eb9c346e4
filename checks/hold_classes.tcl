# Hold and delay cells by the endpoints that they serve, with those endpoints' hold slack at FF

proc fail {item detail} {
  puts [format "%-4s %-18s %s" FAIL $item $detail]
  exit 1
}

# Inputs
foreach name {DESIGN_DB SPEF SDC REPORT JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail input "$name is not set"
  }
}
foreach name {SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail input "cannot read $name=$::env($name)"
  }
}
set spef $::env(SPEF)
set sdc $::env(SDC)
set report_file $::env(REPORT)
set json_file $::env(JSON)
file mkdir [file dirname $report_file] [file dirname $json_file]
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads

# Fast corner alone
foreach lib $fast_libs {
  if {![file readable $lib]} {
    fail input "cannot read $lib"
  }
  read_liberty $lib
}
source [file join [file dirname [info script]] load_design.tcl]

# Parasitics
# The reader only warns about a net or pin of the SPEF that the database lacks, so another
# layout's SPEF would pass unnoticed. Every message of the reader stops the check.
with_output_to_variable messages {
  set status [catch {read_spef $spef} result]
}
set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Warning|Error}]
if {$status} {
  lappend faults $result
}
if {[llength $faults] > 0} {
  fail parasitics "[file tail $spef]: [lindex $faults 0] ([llength $faults] messages)"
}

# Constraints
# They come after the parasitics, because the port budgets take the mean clock arrival.
set ::clock_tree_built 1
source flow/lib/flow_checks.tcl
if {[catch {read_constraints_strictly $sdc} result]} {
  fail constraints $result
}
source flow/lib/buffer_report.tcl

# Hold and delay cells
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name] || [string match eco*hold* $name] || [string match eco_skew* $name]
      || [string match HB*xp67* $master]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  fail cells "no hold or delay cell in $design_db"
}

with_output_to_variable messages {
  report_parasitic_annotation -report_unannotated
}
set unannotated [lmap line [split $messages \n] {string trim $line}]

# Endpoints reached
# The walk follows buffers and inverters as the flow's report does. A register, clock-gate or macro
# pin and an output port are endpoints of their own. Where the chain enters logic, the endpoint
# is that of the worst hold path through the cell.
proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[$inst findITerm ENA] ne "NULL"} {
    return gate
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return [[$iterm getMTerm] getName]
  }
  return logic
}

proc reached_endpoints {inst endpoints_name logic_name {depth 0}} {
  upvar $endpoints_name endpoints $logic_name logic
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isOutputSignal] || $load_inst eq $inst} {
        continue
      }
      set kind [endpoint_kind $load]
      if {$kind ne "logic"} {
        dict set endpoints [get_full_name [sta::db_to_sta_pin $load]] $kind
      } elseif {[is_repeater $load_inst] && $depth < 8} {
        reached_endpoints $load_inst endpoints logic [expr {$depth + 1}]
      } else {
        set logic 1
      }
    }
    foreach bterm [$net getBTerms] {
      dict set endpoints [$bterm getName] port
    }
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# Classes
# Precedence: a crossing endpoint, then a chain from an input port, then a macro input. A crossing
# endpoint is a register D or SI pin, or a clock-gate input other than its clock, whose worst hold
# path through the cell starts on the other clock.
set class_names {crossing "crossing endpoint" port "behind an input port" macro "macro input" \
                 other "other"}
set flow_names {macro "macro input" SI "scan input" D "data input" ENA "clock gate enable" \
                port "output port" logic "logic input" other "other"}
set cell_class [dict create]
set class_endpoints [dict create]
set crossing_ends [dict create]
set crossing_clocks [dict create]
set masters [dict create]
set class_masters [dict create]
set flow_counts [dict create]
set from_port 0
foreach inst $hold_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::db_to_sta_pin $iterm]
    }
  }
  foreach output $outputs {
    if {[get_full_name $output] in $unannotated} {
      fail parasitics "the output of $name has no parasitics in [file tail $spef]"
    }
  }

  set endpoints [dict create]
  set logic 0
  reached_endpoints $inst endpoints logic

  set worst_through [dict create]
  if {[llength $outputs] > 0} {
    foreach path_end [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $worst_through $end]} {
        dict set worst_through $end $path_end
      }
    }
  }
  if {$logic} {
    foreach {end path_end} $worst_through {
      if {![dict exists $endpoints $end]} {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} {
          dict set endpoints $end port
        } else {
          dict set endpoints $end [endpoint_kind [sta::sta_to_db_pin $pin]]
        }
        break
      }
    }
  }

  set start [hold_buffer_start $inst]
  set class other
  set crossings {}
  dict for {end kind} $endpoints {
    if {$kind ni {D SI gate} || ![dict exists $worst_through $end]} {
      continue
    }
    set path_end [dict get $worst_through $end]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL}} {
      continue
    }
    set clocks [list [get_property $launch full_name] [get_property $capture full_name]]
    if {[lindex $clocks 0] ne [lindex $clocks 1]} {
      lappend crossings $end
      dict lappend crossing_ends $end $name
      dict set crossing_clocks $end $clocks
    }
  }
  if {[llength $crossings] > 0} {
    set class crossing
    set served $crossings
  } else {
    if {$start eq "port"} {
      set class port
    } elseif {"macro" in [dict values $endpoints]} {
      set class macro
    }
    set served [dict keys $endpoints]
  }
  dict set cell_class $name $class
  dict incr masters $master
  dict incr class_masters [list $class $master]
  foreach end $served {
    dict set class_endpoints $class $end 1
  }

  set ends [hold_buffer_ends $inst]
  set flow_class other
  foreach key [dict keys $flow_names] {
    if {$key in $ends} {
      set flow_class $key
      break
    }
  }
  dict incr flow_counts $flow_class
  if {$start eq "port"} {
    incr from_port
  }
}

# Slack of the served endpoints
proc quantile {sorted fraction} {
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set low_value [lindex $sorted $low]
  return [expr {$low_value + ($position - $low) * ([lindex $sorted $high] - $low_value)}]
}

set figures [dict create]
foreach class [dict keys $class_names] {
  set slacks {}
  set untimed 0
  set ends [expr {[dict exists $class_endpoints $class] ? [dict keys [dict get $class_endpoints $class]] : {}}]
  foreach end $ends {
    set pin [pin_or_port $end]
    if {[llength $pin] != 1} {
      fail endpoints "cannot find $end"
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      incr untimed
    } else {
      lappend slacks $slack
    }
  }
  set slacks [lsort -real $slacks]
  set cells [llength [dict keys [dict filter $cell_class value $class]]]
  dict set figures $class [dict create cells $cells endpoints [llength $slacks] untimed $untimed \
    median [expr {[llength $slacks] ? [quantile $slacks 0.5] : ""}] \
    quartile [expr {[llength $slacks] ? [quantile $slacks 0.25] : ""}]]
}
set worst_hold [worst_slack -min]

# Report
proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set lines {}
lappend lines "Hold and delay cells of $design_db at FF"
lappend lines ""
lappend lines "Generated by checks/hold_classes.tcl."
lappend lines "Parasitics: $spef. Constraints: $sdc."
lappend lines [format "Worst hold slack at FF: %.1f ps" $worst_hold]
lappend lines ""
lappend lines [format "%-22s %6s %10s %8s %10s %12s" class cells endpoints untimed "median ps" "quartile ps"]
foreach {class label} $class_names {
  set row [dict get $figures $class]
  lappend lines [format "%-22s %6d %10d %8d %10s %12s" $label [dict get $row cells] \
    [dict get $row endpoints] [dict get $row untimed] [slack_text [dict get $row median]] \
    [slack_text [dict get $row quartile]]]
}
lappend lines [format "%-22s %6d" total [llength $hold_cells]]
lappend lines ""
lappend lines "Endpoints are the register, clock-gate and macro pins and output ports that a class's cells"
lappend lines "reach, and for a crossing cell only its crossing endpoints. Slack is that of the worst hold"
lappend lines "path at the pin. Untimed endpoints have no hold path in this mode (such as the SE pins that"
lappend lines "scan_en reaches) and are counted apart from the others, outside the median and quartile."
lappend lines ""
lappend lines [format "%-22s %8s %8s %8s %8s %8s" master crossing port macro other total]
foreach master [lsort [dict keys $masters]] {
  set row [format "%-22s" $master]
  foreach class [dict keys $class_names] {
    set key [list $class $master]
    append row [format " %8d" [expr {[dict exists $class_masters $key] ? [dict get $class_masters $key] : 0}]]
  }
  lappend lines "$row [format %8d [dict get $masters $master]]"
}
lappend lines ""
lappend lines "The flow's hold buffer classes, over the same cells"
dict for {key label} $flow_names {
  lappend lines [format "  %-20s %6d" $label [expr {[dict exists $flow_counts $key] ? [dict get $flow_counts $key] : 0}]]
}
lappend lines [format "  %-20s %6d" "from an input port" $from_port]
lappend lines ""
lappend lines "Crossing endpoints"
lappend lines [format "%-60s %-8s %-8s %6s %9s" endpoint launch capture cells "slack ps"]
foreach end [lsort [dict keys $crossing_ends]] {
  lassign [dict get $crossing_clocks $end] launch capture
  lappend lines [format "%-60s %-8s %-8s %6d %9.1f" $end $launch $capture \
    [llength [dict get $crossing_ends $end]] [get_property [pin_or_port $end] slack_min]]
}
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream

# Figures
proc json_value {value} {
  return [expr {$value eq "" ? "null" : [format %.2f $value]}]
}

set json_classes {}
foreach class [dict keys $class_names] {
  set row [dict get $figures $class]
  set class_master_list {}
  foreach master [lsort [dict keys $masters]] {
    set key [list $class $master]
    if {[dict exists $class_masters $key]} {
      lappend class_master_list "\"$master\": [dict get $class_masters $key]"
    }
  }
  lappend json_classes [format {    "%s": {"cells": %d, "endpoints": %d, "untimed_endpoints": %d, "median_slack_ps": %s, "lower_quartile_slack_ps": %s, "masters": {%s}}} \
    $class [dict get $row cells] [dict get $row endpoints] [dict get $row untimed] \
    [json_value [dict get $row median]] [json_value [dict get $row quartile]] \
    [join $class_master_list ", "]]
}
set json_masters [lmap master [lsort [dict keys $masters]] {
  format {"%s": %d} $master [dict get $masters $master]
}]
set json_flow {}
dict for {key label} $flow_names {
  lappend json_flow [format {"%s": %d} $label [expr {[dict exists $flow_counts $key] ? [dict get $flow_counts $key] : 0}]]
}
lappend json_flow [format {"from an input port": %d} $from_port]

set stream [open $json_file w]
puts $stream "{"
puts $stream "  \"generated_by\": \"checks/hold_classes.tcl\","
puts $stream "  \"layout\": \"$design_db\","
puts $stream "  \"parasitics\": \"$spef\","
puts $stream "  \"constraints\": \"$sdc\","
puts $stream "  \"corner\": \"FF\","
puts $stream "  \"worst_hold_slack_ps\": [json_value $worst_hold],"
puts $stream "  \"cells\": [llength $hold_cells],"
puts $stream "  \"masters\": {[join $json_masters {, }]},"
puts $stream "  \"classes\": {"
puts $stream [join $json_classes ",\n"]
puts $stream "  },"
puts $stream "  \"flow_classes\": {[join $json_flow {, }]}"
puts $stream "}"
close $stream

foreach {class label} $class_names {
  set row [dict get $figures $class]
  puts [format "%-22s %6d cells, %5d endpoints, median %s ps, lower quartile %s ps" $label \
    [dict get $row cells] [dict get $row endpoints] [slack_text [dict get $row median]] \
    [slack_text [dict get $row quartile]]]
}
puts "hold classes: $report_file, $json_file"
