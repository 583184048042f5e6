# Hand-off views of the final block for one corner: parasitics and timing model, plus netlist and
# abstract from the slow session. Each corner runs in a session of its own, because with several
# corners loaded the fast model takes the slow corner's clock-to-output.
source flow/open.tcl
set corner $::env(VIEW_CORNER)
set views $build/handoff
file mkdir $views

set libraries {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80}
set rc_models {slow max fast min typical nom}
set library [dict get $libraries $corner]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $sram_lib
read_db $build/7_final.odb

# parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_models $corner].calibre
write_spef $views/maule_trg_$library.spef

set clock_tree_built 1
set timing_model_view 1
read_sdc constraints/func.sdc
write_timing_model -library_name maule_trg_$library $views/maule_trg_$library.lib

if {$corner eq "slow"} {
    write_verilog $views/maule_trg.v
    write_abstract_lef -bloat_occupied_layers $views/maule_trg.lef
    write_sdc $views/maule_trg_func.sdc
}
puts "views: $corner written to $views"
