# Hold repair in shift mode, where clk_core clocks every domain through the clock muxes
source flow/open.tcl
read_stage 5_cts.odb
set clock_tree_built 1
read_constraints shift
set_dont_use $dont_use

estimate_parasitics -placement
report_corners 5_hold_shift_before

# Delay cells at the endpoints
# Each endpoint that misses hold in shift mode gets a dlygate4sd3_1 on its own pin. The repair command
# padded the net at an input port instead, so haddr carried 1.1 ns into every AHB read path in function.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 5000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $delay_master hold_pad$padded]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    set padded_net [odb::dbNet_create $block hold_pad${padded}_net]
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $padded_net
    $iterm connect $padded_net
    incr padded
}
puts "shift hold: $padded endpoints padded"
global_connect

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 5_hold_shift
write_db $build/5_hold.odb
