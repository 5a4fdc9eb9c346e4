# Release 2.1 ECO, last step: the spliced layout read back and written as the release database

set results $::env(RESULTS)
source flow/$::env(BLOCK)/setup.tcl

proc fail {message} {
    puts "Error: eco: $message"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results/spliced.def
set layout [ord::get_db_block]

# Every changed net comes back with its wires, and no net is left without them.
set stream [open $results/changed_nets.txt]
set changed [lsearch -all -inline -not -glob [split [string trim [read $stream]] \n] #*]
close $stream
foreach net_name $changed {
    set net [$layout findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "$net_name has no wires in the spliced layout"
    }
}
set unrouted 0
foreach net [$layout getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "unrouted: [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    fail "$unrouted nets have no wires"
}
puts "final: [llength $changed] changed nets routed, [llength [$layout getInsts]] cells"
write_db $results/final.odb
write_def $results/final.def
