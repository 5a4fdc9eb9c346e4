# Accumulate loop and bank pin paths at one corner, with their slack, Vt mix and wire length

set corner $::env(CORNER)
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
source flow/$::env(BLOCK)/setup.tcl

# One corner a session, so that no clock latency or view mixes the two.
if {$corner eq "slow"} {
  set libs $slow_libs
  set delay max
  set check setup
} elseif {$corner eq "fast"} {
  set libs $fast_libs
  set delay min
  set check hold
} else {
  puts [format "%-4s %-18s %s" FAIL loop "unknown corner '$corner' (slow or fast)"]
  exit 1
}
foreach lib $libs {
  if {![file readable $lib]} {
    puts [format "%-4s %-18s %s" FAIL loop_$check "cannot read $lib"]
    exit 1
  }
  read_liberty $lib
}
source [file join [file dirname [info script]] load_design.tcl]
set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]

# Clocks
# Where the clock port drives only buffers and inverters, the tree is built and the clocks are
# propagated as in sign-off. Otherwise they are ideal.
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 0
  }
}
if {$tree} {
  set ::clock_tree_built 1
}
set clocks [expr {$tree ? "propagated, the clock tree is built" : "ideal, no clock tree in the database"}]

# Parasitics
source $platform/setRC.tcl
if {$tree} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed > 0} {
  # Write the extraction to SPEF and read it back, because some tools time only what read_spef
  # brings in.
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The constraints come after the parasitics, because the port budgets take the mean clock arrival
# of the parasitics at hand.
read_sdc $sdc_func
if {$routed == 0} {
  check_line FAIL wire_length "the database holds no routed wires"
}

# Path classes
# Pair k holds bank k in g_bank[0] and bank k + 4 in g_bank[1]. In each pattern PAIR stands for
# the pair and GROUP for the bank's index in it, and every pattern must match in every bank. An
# empty start list takes every start. The loop starts at the read words, sums and selects of both
# banks and ends at the data input of the bank's sum, which leaves out the scan path into SI. The
# select registers of index GROUP steer the bank's own words into the adder.
set pair_path {g_pair\[PAIR\].u_bank_pair}
set bank_path "$pair_path.g_bank\\\[GROUP\\\]"
set macro_path "$bank_path.u_ram.u_macro"
set classes [list \
  loop       [list [list $pair_path.g_bank*.rd_q* $pair_path.g_bank*.sum_q* $pair_path.sel_*] \
                   [list $bank_path.sum_q*/D]] \
  read       [list [list $macro_path] [list $bank_path.rd_q*/D]] \
  write_data [list {} [list $macro_path/wd_in*]] \
  address    [list {} [list $macro_path/addr_in*]] \
  enable     [list {} [list $macro_path/ce_in $macro_path/we_in]] \
  compare    [list {} [list $pair_path.req_forward*/D]] \
  select     [list [lmap name {sel_read sel_sum sel_read_high sel_sum_high} {
                      string cat $pair_path.$name {\[GROUP\]*}}] \
                   [list $bank_path.sum_q*/D]]]

proc bank_objects {command patterns pair group} {
  set objects {}
  set missing {}
  foreach pattern $patterns {
    set pattern [string map [list PAIR $pair GROUP $group] $pattern]
    set found [$command -quiet $pattern]
    if {[llength $found] == 0} {
      lappend missing $pattern
    }
    lappend objects {*}$found
  }
  return [list $objects $missing]
}

# Cells between the two ends of a path by flavour, and the routed length of its nets
proc path_figures {path_end} {
  set cells {}
  set last ""
  set nets [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne $last} {
      lappend cells $cell
      set last [get_full_name $cell]
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set mix [dict create L 0 SL 0 R 0]
  foreach cell [lrange $cells 1 end-1] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] - vt]} {
      dict incr mix $vt
    }
  }
  set length 0
  set unrouted 0
  foreach net [dict values $nets] {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      incr length [$wire getLength]
    }
  }
  set microns [expr {double($length) / [$::block getDbUnitsPerMicron]}]
  return [list [expr {[llength $cells] - 2}] [dict get $mix L] [dict get $mix SL] [dict get $mix R] \
               $microns $unrouted]
}

proc short_name {cell} {
  return [string map {.u_bank_pair. . .u_ram.u_macro .macro {$_DFF_P_} {}} $cell]
}

proc path_line {path_end} {
  lassign [path_figures $path_end] gates lvt slvt rvt microns unrouted
  set wire [expr {$unrouted > 0 || $::routed == 0 ? "-" : [format %.1f $microns]}]
  return [format "%9.1f %6d %5d %5d %4d %8s  %s -> %s" [get_property $path_end slack] $gates \
    $lvt $slvt $rvt $wire [short_name [get_full_name [get_property $path_end startpoint]]] \
    [short_name [get_full_name [get_property $path_end endpoint]]]]
}

set lines {}
lappend lines "Accumulate loop and bank pins, $check at $corner_name"
lappend lines ""
lappend lines "Generated by checks/loop_report.tcl from $design_db."
lappend lines "Constraints: $sdc_func, functional mode, with clocks $clocks."
lappend lines "Parasitics: $parasitics."
lappend lines "Gates are the cells between the launching and the capturing register or macro. Wire is"
lappend lines "the routed length of every net that the path drives, branches to other loads included."
lappend lines ""

# Worst path of each class into every bank
set header [format "%-5s %-10s %9s %6s %5s %5s %4s %8s  %s" bank class "slack ps" gates LVT SLVT \
              RVT "wire um" "from -> to"]
lappend lines "Worst path of each class in each bank"
lappend lines $header
set results [dict create]
foreach class [dict keys $classes] {
  dict set results $class {}
}
set loop_ends {}
foreach bank {0 1 2 3 4 5 6 7} {
  set pair [expr {$bank % 4}]
  set group [expr {$bank / 4}]
  foreach {class patterns} $classes {
    lassign $patterns from_patterns to_patterns
    lassign [bank_objects get_cells $from_patterns $pair $group] starts missing_starts
    lassign [bank_objects get_pins $to_patterns $pair $group] ends missing_ends
    set missing [concat $missing_starts $missing_ends]
    if {[llength $missing] > 0} {
      check_line FAIL "$check $class" "bank $bank, nothing matches [join $missing {, }]"
      continue
    }
    if {$class eq "loop"} {
      lappend loop_ends {*}$ends
    }
    set from [expr {[llength $starts] > 0 ? [list -from $starts] : {}}]
    set found [find_timing_paths {*}$from -to $ends -path_delay $delay -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      check_line FAIL "$check $class" "bank $bank, no timed path"
      continue
    }
    set path_end [lindex $found 0]
    set slack [get_property $path_end slack]
    set figures [path_figures $path_end]
    set unrouted [lindex $figures end]
    if {$slack < 0} {
      check_line FAIL "$check $class" [format "bank %d, %.1f ps at %s" $bank $slack $corner_name]
    }
    if {$routed > 0 && $unrouted > 0} {
      check_line FAIL "$check $class" "bank $bank, $unrouted nets of the path have no routed wire"
    }
    set line [format "%-5d %-10s %s" $bank $class [path_line $path_end]]
    lappend lines $line
    dict lappend results $class [list $slack $bank $line $figures]
  }
}

# Worst of each class over the banks
lappend lines ""
lappend lines "Worst path of each class over the eight banks"
lappend lines $header
foreach class [dict keys $classes] {
  set timed [dict get $results $class]
  if {[llength $timed] == 0} {
    check_line FAIL "$check $class" "no bank has a timed path"
    continue
  }
  lassign [lindex [lsort -real -index 0 $timed] 0] slack bank line figures
  lassign $figures gates lvt slvt rvt microns unrouted
  lappend lines $line
  set good 0
  foreach result $timed {
    lassign $result bank_slack - - bank_figures
    if {$bank_slack >= 0 && ($routed == 0 || [lindex $bank_figures end] == 0)} {
      incr good
    }
  }
  set detail [format "%d of 8 banks timed, worst %.1f ps at %s in bank %d, %d gates (LVT %d, SLVT %d)" \
    [llength $timed] $slack $corner_name $bank $gates $lvt $slvt]
  if {$routed > 0 && $unrouted == 0} {
    append detail [format ", %.1f um of wire" $microns]
  }
  check_line [expr {$good == 8 ? "PASS" : "FAIL"}] "$check $class" $detail
}

# Worst loop paths of all banks, one per end
lappend lines ""
lappend lines "$path_count worst loop paths"
lappend lines [format "%9s %6s %5s %5s %4s %8s  %s" "slack ps" gates LVT SLVT RVT "wire um" "from -> to"]
set loop_starts [get_cells -quiet {g_pair*.u_bank_pair.g_bank*.rd_q* g_pair*.u_bank_pair.g_bank*.sum_q*
                                   g_pair*.u_bank_pair.sel_*}]
if {[llength $loop_starts] > 0 && [llength $loop_ends] > 0} {
  foreach path_end [find_timing_paths -from $loop_starts -to $loop_ends -path_delay $delay \
                    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [path_line $path_end]
  }
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts "loop report: $report_file"
exit [expr {$failures == 0 ? 0 : 1}]
