# Filler cells and supply connections of the finished layout

filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area > $reports/final_area.rpt
