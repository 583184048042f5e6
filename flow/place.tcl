# Port buffers, electrical repair and legal placement
source flow/open.tcl
read_stage 4_gplace.odb
read_constraints func
free_test_controls
set_dont_use $dont_use

if {[file exists flow/$design/place_setup.tcl]} { source flow/$design/place_setup.tcl }

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
global_connect

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_place
report_design_area
write_db $build/4_place.odb
