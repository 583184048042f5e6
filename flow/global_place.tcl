# Global placement with scan flops in place, then chains stitched by location
source flow/open.tcl
source flow/scan.tcl
read_stage 3_grid.odb
read_constraints func
free_test_controls
set_dont_use $dont_use

swap_scan_flops

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

stitch_scan_chains $scan_chains
global_connect
write_db $build/4_gplace.odb
