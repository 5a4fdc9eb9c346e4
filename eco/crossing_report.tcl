# Paths between clk and axi_clk at one corner and mode, one line per endpoint

foreach name {CORNER MODE SDC SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts [format "%-4s %-18s %s" FAIL crossings "$name is not set"]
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
  puts [format "%-4s %-18s %s" FAIL crossings "unknown corner '$corner' (SS or FF)"]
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

# Units
# Registers go by their RTL names, without the suffix that synthesis gives a flop. The lock
# exchange is the lock, its acknowledge, and the map write enable and SLVERR flag that the lock
# refuses. A crossing outside these names is unexpected and fails.
set lock_registers {u_run_ctrl.map_lock u_axi_regs.map_lock_ack_q u_axi_regs.map_wen_q
                    u_axi_regs.write_slverr_q}
set sides [dict create clk {u_run_ctrl.* core_in_reset} axi_clk {u_axi_regs.*}]
set scan_ports {scan_in* scan_out* scan_en}
set units [dict create clk->axi_clk "core status into the AXI side" \
                       axi_clk->clk "AXI registers into the core"]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_unit {from to start end} {
  set ports {}
  set registers {}
  foreach pin [list $start $end] clock [list $from $to] {
    if {[$pin is_top_level_port]} {
      lappend ports [get_full_name $pin]
      continue
    }
    regsub {\$_\w+_$} [get_full_name [get_cells -of_objects $pin]] {} name
    if {![matches_any $name [dict get $::sides $clock]]} {
      return ""
    }
    lappend registers $name
  }
  if {[llength $ports] > 0} {
    foreach port $ports {
      if {![matches_any $port $::scan_ports]} {
        return ""
      }
    }
    return "scan ports"
  }
  foreach name $registers {
    if {$name in $::lock_registers} {
      return "noise-map write side"
    }
  }
  return [dict get $::units $from->$to]
}

# Crossing endpoints
set path_limit 100000
set rows {}
set slacks [dict create]
set worst_path ""
foreach {from to} {clk axi_clk axi_clk clk} {
  set direction $from->$to
  set found [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
             -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    check_line FAIL crossings "no $check path from $from to $to"
    continue
  }
  if {[llength $found] >= $path_limit} {
    check_line FAIL crossings "$direction has $path_limit paths or more, the list is cut"
  }
  foreach path_end $found {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set unit [path_unit $from $to $start $end]
    if {$unit eq ""} {
      check_line FAIL class "$direction [get_full_name $start] -> [get_full_name $end] fits no unit"
      set unit unclassified
    }
    lappend rows [join [list $mode $corner $check $direction $unit [get_full_name $start] \
                        [get_full_name $end] [format %.1f $slack]] \t]
    dict lappend slacks [list $direction $unit] $slack
    if {$worst_path eq "" || $slack < [get_property $worst_path slack]} {
      set worst_path $path_end
      set worst_from $from
    }
  }
}

# Summary by direction and unit
set summary [list [format "%-13s %-30s %9s %9s %8s" direction unit endpoints "worst ps" "below 0"]]
dict for {key values} $slacks {
  lassign $key direction unit
  set worst [tcl::mathfunc::min {*}$values]
  set negative 0
  foreach value $values {
    if {$value < 0} {
      incr negative
    }
  }
  lappend summary [format "%-13s %-30s %9d %9.1f %8d" $direction $unit [llength $values] $worst $negative]
  check_line [expr {$negative == 0 ? "PASS" : "FAIL"}] "$check $direction" \
    [format "%s: %d endpoints, worst %.1f ps, %d below 0" $unit [llength $values] $worst $negative]
}

# Worst crossing path
# We print the uncertainty that it carries, which must be the inter-clock figure with the skew in.
set path_text ""
set uncertainty_line "none found"
if {$worst_path ne ""} {
  with_output_to_variable path_text {
    report_checks -from [get_clocks $worst_from] -to [get_property $worst_path endpoint] \
      -path_delay $delay -format full_clock_expanded
  }
  if {[regexp -line {^\s*-?([\d.]+)\s+\S+\s+inter-clock uncertainty$} $path_text - uncertainty]} {
    set uncertainty_line [format "%.1f ps inter-clock, %s" $uncertainty $check]
    puts "uncertainty on the worst crossing path: $uncertainty_line"
  } else {
    check_line FAIL uncertainty "the worst crossing path carries no inter-clock uncertainty"
  }
}

set lines {}
lappend lines "Crossings between clk and axi_clk, $check at $corner, $mode mode"
lappend lines ""
lappend lines "Generated by eco/crossing_report.tcl from $design_db."
lappend lines "Constraints: $sdc. Parasitics: $spef."
lappend lines ""
lappend lines [join {mode corner check direction unit startpoint endpoint slack_ps} \t]
lappend lines {*}$rows
lappend lines ""
lappend lines {*}$summary
lappend lines ""
lappend lines "Worst crossing path, uncertainty $uncertainty_line"
lappend lines $path_text

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts "crossing report: $report_file"
exit [expr {$failures == 0 ? 0 : 1}]
