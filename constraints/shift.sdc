# Maule-TRG scan shift and capture

# clock
create_clock -name scan_clk -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Test mode selects clk_core at every clock mux and bypasses the reset synchronizers, so one clock shifts all.
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays get a wider derate and its setup checks a longer one.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# transition limit
# The SRAM view asks for 0.04 ns on its address and mask pins, which no cell can drive. The flow drops that
# limit from its copy of the view, and those pins are held to this design limit instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# tester timing on every port, scan_en included
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 20.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
