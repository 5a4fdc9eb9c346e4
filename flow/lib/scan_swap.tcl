# Replace every flip-flop by its scan twin, run after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The twin has two more pins, which swapMaster refuses, so the flop is
# rebuilt under its own name and its three nets are moved over. Nothing is
# placed yet at this stage, so there is no location to keep.
# Until the chains are stitched, SE goes to scan_en and SI to the flop's own
# QN. An open input would be an unconstrained endpoint, and the loop stays
# inside the cell, so it pulls no cell during the first placement.
proc scan_swap_instance {block inst twin scan_en} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
}

# Each DFFHQNxN goes to SDFHxN of the same Vt. Both have only QN, so the
# register keeps its polarity and the chains invert at every stage.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL" || $twin eq ""} {
      lappend refused "[$inst getName] ($name, no SDFH${drive}_ASAP7_75t_$vt in the libraries)"
      continue
    }
    scan_swap_instance $block $inst $twin $scan_en
    dict incr swapped "$name -> [$twin getName]"
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend refused "[$inst getName] ($name has no scan twin)"
  }
}

# Report
set total 0
dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
  incr total $count
}
puts "scan swap: $total flip-flops replaced"

# A flop that stays out of the chains breaks full scan, so stop here.
if {[llength $refused] > 0} {
  foreach line [lrange $refused 0 19] {
    puts "scan swap: not replaced: $line"
  }
  error "scan swap: [llength $refused] sequential cells could not be replaced"
}
if {$total == 0} {
  error "scan swap: no DFFHQN flip-flops found, so nothing was replaced"
}
