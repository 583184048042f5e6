# Detailed routing and fill after an ECO round
source flow/open.tcl
set eco $::env(ECO)
read_stage eco/${eco}_global.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/eco_${eco}_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_${eco}_antenna.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/eco/$eco.odb
write_def $build/eco/$eco.def
