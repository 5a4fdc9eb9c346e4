# Read-back of the hand-off views against the RTL's ports and the routed die

set top $::env(BLOCK)
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)
set corners $::env(VIEW_CORNERS)
source flow/$top/setup.tcl
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# RTL ports
# The top's header lists every port with its width, so each bus is expanded to its bits here.
set header [read_text rtl/$top.sv]
regexp "module\\s+$top\\s*#\\s*\\(.*?\\)\\s*\\((.*?)\\);" $header - ports
regsub -all -line {//.*$} $ports {} ports
set rtl_ports {}
foreach {- direction - high low name} [regexp -all -inline \
        {(input|output)\s+(?:logic\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)} $ports] {
    if {$high eq ""} {
        dict set rtl_ports $name $direction
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set rtl_ports "$name\[$bit\]" $direction
        }
    }
}
puts "RTL: [dict size $rtl_ports] port bits"

# Abstract
# The die of the routed layout is taken from its DEF, which the GDS was streamed from.
set lef [read_text $views/$top.lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef - width height
set def [open $::env(RESULTS)/final.def]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line - dbu]} continue
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line - x0 y0 x1 y1]} break
}
close $def
set die_width [expr {($x1 - $x0) / double($dbu)}]
set die_height [expr {($y1 - $y0) / double($dbu)}]
check lef_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "$width x $height um, die $die_width x $die_height um"

set lef_ports {}
foreach {- name direction} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+(\w+)\s*;} $lef] {
    dict set lef_ports $name [string tolower $direction]
}
set faults {}
dict for {name direction} $rtl_ports {
    if {![dict exists $lef_ports $name]} {
        lappend faults "$name missing"
    } elseif {[dict get $lef_ports $name] ne $direction} {
        lappend faults "$name is [dict get $lef_ports $name]"
    }
}
set signal_pins [llength [lmap name [dict keys $lef_ports] {expr {$name in {VDD VSS} ? [continue] : $name}}]]
check lef_ports [expr {[llength $faults] == 0 && $signal_pins == [dict size $rtl_ports]}] \
    "$signal_pins signal pins [lrange $faults 0 9]"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
check lef_read [expr {![catch {read_lef $views/$top.lef} message]}] "$top.lef $message"

# Timing models
# A port without a clock arc must be held by case analysis or have no register on its path, as
# the constant outputs and the unused address bits do.
set held {}
foreach {- name} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)} \
        [read_text $views/$top.sdc]] {
    lappend held $name
}
foreach corner $corners {
    set path $views/${top}_$corner.lib
    set status [catch {read_liberty $path} message]
    check lib_read_$corner [expr {!$status}] "[file tail $path] [expr {$status ? $message : ""}]"

    set pin ""
    set related ""
    set lib_ports {}
    set clocked {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line - group name]} {
            set pin [expr {$group eq "pin" ? $name : ""}]
            set related ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line - direction] && $pin ne ""} {
            dict set lib_ports $pin $direction
        } elseif {[regexp {related_pin\s*:\s*"?(\w+)"?} $line - related]} {
        } elseif {[regexp {timing_type\s*:\s*(setup_rising|rising_edge)} $line] \
                && $related in {clk axi_clk}} {
            dict set clocked $pin 1
        }
    }
    set faults {}
    dict for {name direction} $rtl_ports {
        if {![dict exists $lib_ports $name] || [dict get $lib_ports $name] ne $direction} {
            lappend faults "$name missing or not $direction"
        }
    }
    check lib_ports_$corner [expr {[llength $faults] == 0}] \
        "[dict size $lib_ports] pins [lrange $faults 0 9]"
    set unclocked [lmap name [dict keys $rtl_ports] {
        expr {[dict exists $clocked $name] || $name in {clk axi_clk} ? [continue] : $name}
    }]
    set ::unclocked_$corner $unclocked
    puts "$corner: [dict size $clocked] ports with a clock arc, without: $unclocked"
}

# Netlists
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/$top.v
check netlist_link [expr {![catch {link_design $top} message]}] "$top.v $message"
set netlist_ports [llength [get_ports *]]
check netlist_ports [expr {$netlist_ports == [dict size $rtl_ports]}] "$netlist_ports ports"
puts "netlist: [llength [get_cells *]] instances"

read_sdc $views/$top.sdc
set registers {}
foreach pin [concat [all_registers -data_pins] [all_registers -clock_pins]] {
    dict set registers [get_full_name $pin] 1
}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        foreach pin [get_pins -of_objects $cell] {
            dict set registers [get_full_name $pin] 1
        }
    }
}
foreach corner $corners {
    set faults {}
    foreach name [set ::unclocked_$corner] {
        if {$name in $held} continue
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set reach [get_fanout -from $port -endpoints_only]
        } else {
            set reach [get_fanin -to $port -startpoints_only]
        }
        foreach pin $reach {
            if {[dict exists $registers [get_full_name $pin]]} {
                lappend faults $name
                break
            }
        }
    }
    check lib_clock_arcs_$corner [expr {[llength $faults] == 0}] \
        "[llength [set ::unclocked_$corner]] ports without a clock arc, none reaches a register $faults"
}

if {$failures} {
    error "$failures view checks failed"
}
puts "every view check passed"
