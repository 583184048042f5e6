# Filler cells, final database and DEF for the GDS
source flow/open.tcl
# FINAL_SOURCE names the routed database: 6_eco_route.odb, 6_eco2_route.odb, 6_eco3_route.odb or
# 6_eco4_route.odb after the ECO's first, second, third or fourth pass. The main route (6_route.odb) stops
# with markers left for the ECO's first pass to route again (flow/route.tcl), so it is no finished block.
if {![info exists ::env(FINAL_SOURCE)] || $::env(FINAL_SOURCE) ni {6_eco_route.odb 6_eco2_route.odb 6_eco3_route.odb 6_eco4_route.odb}} {
    error "finish: FINAL_SOURCE must be 6_eco_route.odb, 6_eco2_route.odb, 6_eco3_route.odb or 6_eco4_route.odb"
}
read_stage $::env(FINAL_SOURCE)

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
