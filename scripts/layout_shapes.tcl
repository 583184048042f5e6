# Boxes for the layout pictures: cells by kind, SRAMs, and the wires of the clock nets
# PICTURE_ODB names the database, PICTURE_OUT the text file written (kind x0 y0 x1 y1 in um).
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_OUT) w]

proc emit {out kind box} {
    global scale
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set die [$block getDieArea]
emit $out die $die
set counts {}

# Cells
# Fill, taps, decaps and diodes are left out, so that the logic and its density show.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[regexp {__(fill|tap|decap|diode)} $name]} {
        continue
    } elseif {[regexp {^clock_|^scan_clock_|^clkbuf|^clock_drive_} [$inst getName]] && [regexp {__clkbuf} $name]} {
        set kind clock_buffer
    } elseif {[regexp {__s?df} $name]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
    emit $out $kind [$inst getBBox]
}

# Clock wires
# Nets of the designed clk_core tree are split by level, every other clock net is drawn as one kind.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {$name eq "clk_core" || [regexp {^clock_core_(root|centre)} $name]} {
        set kind clock_trunk
    } elseif {[regexp {^clock_core_(half|branch|feed|gate\d+_net|gate\d+_branch)} $name]} {
        set kind clock_branch
    } else {
        set kind clock_leaf
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            emit $out $kind $shape
            dict incr counts $kind
        }
    }
}
close $out
dict for {kind count} $counts { puts "layout_shapes: $count $kind" }
