# Detailed routing after the ECO's edits
set eco_route_step wires
source flow/eco_route_common.tcl

# With eco_route_all every other net loses its wires too, and the whole block is routed again on its guides.
if {$eco_route_all} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco_route: $cleared more nets lose their wires, and the whole block is routed again on its guides"
}
puts "eco_route: [unrouted_nets] nets to route"
set markers [route_clean "ECO nets"]
save_markers $markers
write_db $build/$eco_wired

