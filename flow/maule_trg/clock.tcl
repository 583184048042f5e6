# Clock tree, then timing repair against the built tree
source flow/open.tcl
read_stage 4_place.odb
read_constraints func
free_test_controls
set_dont_use $dont_use

estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Port budgets count from the built tree, so the constraints are read again now.
set clock_tree_built 1
read_constraints func
free_test_controls
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/5_cts_skew.rpt
report_corners 5_cts
report_design_area
write_db $build/5_cts.odb
