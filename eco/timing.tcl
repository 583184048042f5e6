# Slew, capacitance and setup repair on the routed design
# Repair reads the parasitics that a sign-off run extracted from the final layout, one SPEF for each
# corner's Liberty name in the folder ECO_SPEF. A database read from disk carries no global routes to
# estimate from.
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(ECO_SPEF)/[lindex [dict get $corners $corner] 0].spef
}
report_corners eco_timing_before

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_connect
