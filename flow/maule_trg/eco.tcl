# ECO round on the final database: the edits in eco/NAME.tcl, then an incremental route
source flow/open.tcl
set eco $::env(ECO)
read_stage 7_final.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The edit script changes the netlist or placement and lists the nets it touched in eco_nets.
set eco_nets {}
remove_fillers
global_route -start_incremental
source eco/$eco.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $build/reports/eco_${eco}_drc.rpt -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners eco_$eco
file mkdir $build/eco
write_db $build/eco/$eco.odb
write_def $build/eco/$eco.def
