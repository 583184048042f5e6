# Global placement with scan flops in place, then chains stitched by location
source flow/open.tcl
source flow/scan.tcl
read_stage 3_grid.odb
read_constraints func
free_test_controls
set_dont_use $dont_use

swap_scan_flops

# A design hook may fix registers where they belong (seeded_insts); they are freed again for legalisation.
set seeded_insts {}
if {[file exists flow/$design/gplace_setup.tcl]} { source flow/$design/gplace_setup.tcl }

set_placement_padding -masters $tie_cell -left 1 -right 1
# Routability mode inflates cells where the routes crowd. Without it, route_eighteenth's main route kept a
# third of its markers in one 80 by 40 um patch of small gates in the centre band, on met1.
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $seeded_insts { $inst setPlacementStatus PLACED }

stitch_scan_chains $scan_chains
global_connect
write_db $build/4_gplace.odb
