# Hold repair in shift mode, where clk_core clocks every domain through the clock muxes
source flow/open.tcl
read_stage 5_cts.odb
set clock_tree_built 1
read_constraints shift
set_dont_use $dont_use

estimate_parasitics -placement
report_corners 5_hold_shift_before
repair_timing -hold -hold_margin 0.05
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 5_hold_shift
write_db $build/5_hold.odb
