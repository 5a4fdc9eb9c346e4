# Release 2.2 with the placement density one point higher, for a second near-identical run that
# gives the spread of the hold-cell count

source flow/scu/grade_22.tcl

set place_density 0.61
