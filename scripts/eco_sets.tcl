# The ECO's nets and cells, for reading the markers of its route (a measurement, not a check)
#
#   ECO_SETS_OUT=DIR openroad -no_init -exit scripts/eco_sets.tcl
#
# Reads build/maule_trg/6_route.odb and 6_eco.odb and writes DIR/eco_nets.txt (signal and clock nets without
# wires in 6_eco.odb, which the ECO's route takes) and DIR/eco_cells.txt (cells added, or with another master,
# place or orientation than in 6_route.odb).
set build build/maule_trg
set out_dir $::env(ECO_SETS_OUT)
file mkdir $out_dir
proc read_block {path} {
    if {![file exists $path]} { error "eco_sets: no $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] "[[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
    return $cells
}
set before [cell_states [read_block $build/6_route.odb]]
set eco [read_block $build/6_eco.odb]
set after [cell_states $eco]
set handle [open $out_dir/eco_nets.txt w]
set nets 0
foreach net [$eco getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    puts $handle [$net getName]
    incr nets
}
close $handle
set handle [open $out_dir/eco_cells.txt w]
set cells 0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        puts $handle "added $name $state"
    } elseif {[dict get $before $name] ne $state} {
        puts $handle "changed $name $state was [dict get $before $name]"
    } else {
        continue
    }
    incr cells
}
close $handle
if {$nets == 0} { error "eco_sets: 6_eco.odb has no net without wires" }
puts "eco_sets: $nets ECO nets and $cells added or changed cells written to $out_dir"
