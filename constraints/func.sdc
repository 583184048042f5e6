# Maule-TRG functional mode

# clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name rx_clk0 -period 13.333 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 13.333 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 13.333 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 13.333 [get_ports rx_clk3]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock muxes
# They are named, since the clock tree step can put a buffer between each port and its mux (fast_trees in
# flow/maule_trg/clock.tcl).
set func_sdc_muxes [get_cells {u_rx_clock0_mux.u_cell u_rx_clock1_mux.u_cell u_rx_clock2_mux.u_cell u_rx_clock3_mux.u_cell u_hclk_mux.u_cell}]
if {[llength $func_sdc_muxes] != 5} { error "func.sdc: found [llength $func_sdc_muxes] of the 5 clock muxes" }
foreach clock_mux $func_sdc_muxes {
    # The mux only selects clk_core in test mode. Cutting that input leaves each register with one clock.
    set_disable_timing -from A1 -to X $clock_mux
}

# test controls
# Test mode is off in this mode, so every clock mux passes its own clock and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in this mode, so the clock gates follow their enables and no flop shifts.
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and derates
# A timing model for the top level is written without port drivers, which it would count into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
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

# lanes, timed against the forwarded clock at the pin
set_input_delay -clock rx_clk0 -max 8.833 [get_ports {lane0_data[*] lane0_valid lane0_frame}]
set_input_delay -clock rx_clk0 -min 1.0 [get_ports {lane0_data[*] lane0_valid lane0_frame}]
set_input_delay -clock rx_clk1 -max 8.833 [get_ports {lane1_data[*] lane1_valid lane1_frame}]
set_input_delay -clock rx_clk1 -min 1.0 [get_ports {lane1_data[*] lane1_valid lane1_frame}]
set_input_delay -clock rx_clk2 -max 8.833 [get_ports {lane2_data[*] lane2_valid lane2_frame}]
set_input_delay -clock rx_clk2 -min 1.0 [get_ports {lane2_data[*] lane2_valid lane2_frame}]
set_input_delay -clock rx_clk3 -max 8.833 [get_ports {lane3_data[*] lane3_valid lane3_frame}]
set_input_delay -clock rx_clk3 -min 1.0 [get_ports {lane3_data[*] lane3_valid lane3_frame}]

# trigger output
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 6.0 [get_ports {trig_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {trig_out[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# reset
# rst_n is asserted asynchronously. It reaches the reset synchronizers of the core and the lanes and, on the
# hclk side, only the first stage of the synchronizers of core signals, so it gets a bound of one period.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# Its release is resynchronized in the core and the lanes, and the hclk first stages then hold their reset
# value at their inputs, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# scan ports
# Every chain stays in one clock domain: chains 0 and 1 in lane 0, 2 to 4 in lanes 1 to 3, 5 in hclk and
# 6 to 15 in the core. Each chain's ports are timed against that clock here.
set chain_clocks {rx_clk0 rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 6 ? [lindex $chain_clocks $chain] : "clk_core"}]
    set scan_outside [at_mean_arrival $clock]
    set_input_delay {*}$scan_outside -max 4.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_outside -max 4.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# clock domain crossings
foreach lane {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    # Lane FIFO words and the Gray write pointer cross into the core, bounded to one period.
    set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks clk_core]
    # The same crossing has no hold relation, since the two clocks are asynchronous.
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks clk_core]
}
# Configuration shadow and apply request cross from AHB into the core under a four-phase handshake.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold relation between the asynchronous AHB and core clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Status snapshot and acknowledge cross back from the core into AHB under the same handshake.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold relation between the asynchronous core and AHB clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
