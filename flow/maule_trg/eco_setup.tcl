# Settings of the ECO stage on the routed database (flow/extract.tcl, flow/eco_analysis.tcl,
# flow/maule_trg/eco.tcl, flow/eco_route.tcl)

# The sign-off times every corner that its configuration lists, typical among them, while placement and
# routing repair only at the slow and fast corners. The ECO stage reads all three.
set eco_corners {
    slow {ss_100C_1v60 max}
    typical {tt_025C_1v80 nom}
    fast {ff_n40C_1v95 min}
}

# Shift-mode hold: endpoints with less hold slack than this at any corner get a delay cell on their pin.
set eco_shift_hold_margin 0.05
set eco_shift_hold_cell sky130_fd_sc_hd__dlygate4sd1_1

# Clock-pin slew at the typical corner: a leaf buffer with a sink above this is split in two. The sign-off
# allows 150 ps.
set eco_clock_slew_limit 0.135

# Registers on port paths: the sign-off allows 0.5 ns from their clock's mean arrival. A register later than
# this moves to a buffer of its own, driven from the net one level up its tree.
set eco_port_skew_limit 0.40

# Repair on the extracted parasitics
# Wires longer than this get repeaters: the nets that kept antenna violations after two rounds of diodes
# were single-sink wires of 700 to 1,340 um with up to 22 diodes each (runs/signoff_antenna.rst).
set eco_max_wire_length 600
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Rounds of antenna repair on the detailed routes after the ECO
set eco_antenna_rounds 2
