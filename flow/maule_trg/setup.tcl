# Maule-TRG settings, read by every Yosys and OpenROAD step

# design
set design maule_trg
set build build/$design
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set threads 12

# kit
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell sky130_fd_sc_hd__decap_3
set tie_cell sky130_fd_sc_hd__conb_1
set power_net vccd1
set ground_net vssd1

# SRAM and its run-time views
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set sram_kit_dir $pdk_dir/libs.ref/sky130_sram_macros
set sram_lef $build/views/$sram.lef
set sram_lib $build/views/$sram.lib

# corners: name, cell Liberty, RC rules of the calibre extraction deck
set corners {
    slow {ss_100C_1v60 max}
    fast {ff_n40C_1v95 min}
}
set rc_rules_dir $pdk_dir/libs.tech/openlane

# synthesis
set synth_corner ss_100C_1v60
set clock_period_ps 13333

# cells kept out of mapping and repair
# Only flops with a plain scan twin are mapped, so that the scan swap finds one for every register. An enable
# flop would become sedfxtp, which costs about 0.4 ns on every path through it.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* sky130_fd_sc_hd__ebufn_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah* sky130_fd_sc_hd__ha_*
}

# floorplan
# The die is the outline fixed at RTL freeze (specification, Floorplan), whatever later netlists take.
set die_size {3168.94 1591.20}
set sram_halo 10.0
# The gaps take most of the width that the rows leave west of the east strip, because at 60 um the
# crossings between the south and centre bands overflowed global routing over the middle SRAMs.
set sram_gap 110.0
set east_strip 245.0
set west_channel 40.0
set north_band_min 100.0
set sram_row_pitch 6.9
# The SRAM's met1 and met2 obstruction ends 0.62 um below its top edge. At 0.8 it reached into the GCell
# row of the read pins and closed that row's vertical exits (runs/overflow_sixteenth.rst).
set sram_top_offset 0.6
set pin_layer_horizontal met3
set pin_layer_vertical met2

# routing layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# placement
# Logic fills about a fifth of the free core, and at 0.60 it packed into the middle of the bands.
set place_density 0.40
set scan_chains {
    lane0 {rx_clk0 2}
    lane1 {rx_clk1 1}
    lane2 {rx_clk2 1}
    lane3 {rx_clk3 1}
    hclk {hclk 1}
    core {clk_core 10}
}
