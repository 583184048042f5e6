# Filler cells, final database and DEF for the GDS
source flow/open.tcl
read_stage 6_eco_route.odb

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
