# Loads DESIGN_DB, a database or a DEF, for the own checks

proc check_line {status name detail} {
  puts [format "%-4s %-18s %s" $status $name $detail]
  if {$status ne "PASS"} {
    incr ::failures
  }
}

set failures 0
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : ""}]
if {$design_db eq "" || ![file readable $design_db]} {
  check_line FAIL database "cannot read the design (DESIGN_DB=[expr {$design_db eq {} ? {unset} : $design_db}])"
  exit 1
}

# A DEF needs the kit's LEF first, which the flow's settings name.
if {[file extension $design_db] eq ".def"} {
  source flow/$::env(BLOCK)/setup.tcl
  set status [catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $design_db
  } result]
} else {
  set status [catch {read_db $design_db} result]
}
if {$status || [ord::get_db_block] eq "NULL"} {
  check_line FAIL database "cannot read $design_db: $result"
  exit 1
}
set block [ord::get_db_block]
