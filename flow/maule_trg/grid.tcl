# Power grid: met1 rails, met4 and met5 straps, met5 across the SRAMs
source flow/open.tcl
read_stage 2_floorplan.odb

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Straps run out to the die edge, where the top level's core ring picks them up.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' supply rings are on met4, so the met5 straps that cross them drop vias onto the ring.
define_pdn_grid -name sram -macro -cells $sram -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr missing }
    }
}
if {$missing} { error "$missing supply pins left unconnected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build/3_grid.odb
