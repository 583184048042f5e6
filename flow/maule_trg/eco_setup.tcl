# ECO settings on the routed database

# passes
# ECO_PASS 1 starts from the main route, and each later pass from the route of the pass before it, with
# parasitics extracted again. A pass names its folder, databases and new cells with its number, because
# dbInst_create refuses a name that a cell of an earlier pass holds. The fourth pass is the closing pass:
# it takes the settings and the clock pin repair of flow/maule_trg/eco_close.tcl, sourced at the end.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {![string is integer -strict $eco_pass] || $eco_pass < 1 || $eco_pass > 4} {
    error "eco_setup: ECO_PASS must be 1, 2, 3 or 4, not $eco_pass"
}
set eco_close [expr {$eco_pass == 4}]
set eco_suffix [expr {$eco_pass == 1 ? "" : $eco_pass}]
set eco_source [expr {$eco_pass == 1 ? "6_route.odb" : "6_eco[expr {$eco_pass == 2 ? "" : $eco_pass - 1}]_route.odb"}]
set eco_dir $build/eco$eco_suffix
set eco_database 6_eco$eco_suffix.odb
set eco_routed 6_eco${eco_suffix}_route.odb
set eco_prefix eco$eco_suffix

# corners
# The sign-off times typical too, while placement and routing repair only at slow and fast.
set eco_corners {
    slow {ss_100C_1v60 max}
    typical {tt_025C_1v80 nom}
    fast {ff_n40C_1v95 min}
}

# incremental global routes
# The ECO's incremental global routes take the ten rip-up rounds of the route whose guides they start from
# (flow/global_route.tcl). A session's first incremental start reads the guides that the database holds and
# routes no net (2.6 s on 6_global.odb of the netlist of commit 0f259bb), so the rounds act on the touched
# nets alone. With fifty rounds on that netlist, the global-route stage's incremental route under repair
# stopped with GRT-0228 (runs/route_sixteenth.rst).
set eco_rip_up_rounds {-congestion_iterations 10}

# shift-mode hold
# An endpoint under this margin at any corner gets a delay cell on its D pin. The short cell covers about
# 0.17 ns at tt, so misses deeper than the limit below take the long one (0.51 ns at tt, 1.0 ns at ss).
set eco_shift_hold_margin 0.05
set eco_shift_hold_cell sky130_fd_sc_hd__dlygate4sd1_1
set eco_shift_hold_long_cell sky130_fd_sc_hd__dlygate4sd3_1
set eco_shift_hold_long_below -0.10
# A synchronizer's first stage gets its pad like any other endpoint. The crossing check traces the
# synchronizer through a delay cell between the launching register and the first stage (runs/eco_incremental.rst,
# eco_incremental_5).

# slew and capacitance
# Nets can be repaired to a fraction below the limit. A margin of 0.10 on route_eleventh took in 428 nets
# (1,186 touched) and their route stopped at 4,750 markers (runs/eco_incremental.rst, eco_incremental_5),
# so the first pass repairs to the limit, and the second pass takes the nets that the antenna rounds and
# the coupling to new wires put over it.
set eco_slew_margin 0.0
# Drivers grow at most this many sizes before the net gets a buffer instead.
set eco_resize_steps 2
set eco_buffer_cell sky130_fd_sc_hd__buf_8
set eco_clock_buffer_cell sky130_fd_sc_hd__clkbuf_16
# On a long data wire the resistance sets the slew, so such a wire gets a repeater every 800 um.
set eco_repeater_spacing 800.0
# A buffer on an SRAM read-data pin sits this far outside the macro edge, past its halo.
set eco_sram_buffer_cell sky130_fd_sc_hd__buf_4
set eco_sram_buffer_offset 12.0
# An SRAM read-data net counts as over its load limit from this fraction below it. On route_compressed's
# second pass this ECO's extraction gave bank 6's dout1[21] 26.7 fF, its wire and its load's pin, and the
# sign-off 29.15 fF at ss against the limit of 27.56 fF, 9% more (runs/eco_detours.rst).
set eco_sram_cap_margin 0.12
# A driver that is not a buffer and lies farther than this from the far buffer of its net gets a buffer
# beside it as well. On route_compressed's second pass a sdfxtp_4 whose loads lay up to 595 um off kept the
# wire to its far buffer, and its slew at ss went from 0.760 to 0.871 ns once routed; one whose loads lay
# at most 448 um off ended under the limit (runs/eco_detours.rst).
set eco_drive_buffer_reach 500.0

# timing repair, used only when the repairs above leave a corner's worst slack under the bound
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_setup_repair_below 0.0
set eco_hold_repair_below 0.0

# detailed routing
# On route_tenth the ECO nets came down to 73 markers in five iterations and stayed there, and a cap of ten
# iterations served. On route_eleventh ten iterations left 2,495 markers, falling a few percent an iteration,
# and routing the nets named in them again from their guides started at 16,756 (runs/eco_incremental.rst,
# eco_incremental_5). The main route needs 15 to 19 iterations, whose later ones rip up more, so each call
# now has up to 40, and one retry.
set eco_route_iterations 40
set eco_marker_retries 1
# On route_eleventh, 1,997 of the 2,491 markers that stayed were between an ECO net and a net that kept its
# wires (runs/eco_incremental.rst, eco_incremental_6). With eco_route_all 1 every net loses its wires and the
# whole block is routed again on its guides, the ECO nets on their new ones, as in the main route. The first
# pass does so. The second pass's 117 nets on the same route came to 0 markers among the kept wires, so that
# pass routes only its own nets.
set eco_route_all [expr {$eco_pass == 1}]
# Routes that stop at a pin without an access point are started again this many times at most.
set eco_access_retries 10

# antenna rounds
# One diode_2 lifts the side-area limit of met1 to met4 from 400 to about 2,770. A pin that is still over the
# limit with its diode gets a buffer in the next round.
set eco_antenna_rounds 3
set eco_diode_cell sky130_fd_sc_hd__diode_2
set eco_diode_pin DIODE
# The buffer's input gate is 4.7 times that of a sdfxtp_1 D or SCD pin. It adds a stage to the path, so it
# is kept off pins with less setup slack than this on the placement estimate.
set eco_antenna_buffer_cell sky130_fd_sc_hd__buf_8
set eco_antenna_buffer_slack 0.30

# closing pass
if {$eco_close} { source flow/$::env(BLOCK)/eco_close.tcl }
