"""Routed length against half-perimeter of the clk_core tree's and scan spine's nets (a measurement, not a check).

    PROBE_DB=build/maule_trg/6_route.odb openroad -python -no_init -exit scripts/clock_core_wires.py

Prints the 25 nets with the highest ratio of routed length to the half-perimeter of their pins, and the
totals for each level of the tree. A database without wires stops it.
"""
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        continue
    name = drivers[0].getInst().getName()
    if not re.match(r"clock_core_(root|trunk|centre|half|branch|feed|gate|leaf)|scan_clock_(root|spine)", name):
        continue
    box = net.getTermBBox()
    hpwl = (box.dx() + box.dy()) / dbu
    wire = net.getWire()
    if wire is None:
        sys.exit(f"clock_core_wires: {net.getName()} has no wires")
    rows.append((wire.getLength() / dbu / hpwl if hpwl else 0.0, name, len(net.getITerms()), hpwl, wire.getLength() / dbu))
if not rows:
    sys.exit("clock_core_wires: no clk_core tree net")
rows.sort(reverse=True)
for ratio, name, pins, hpwl, length in rows[:25]:
    print(f"wire: {name:<28} pins {pins:3d} hpwl {hpwl:7.1f} routed {length:7.1f} ratio {ratio:.2f}")
for kind in ("root", "trunk", "centre", "half", "branch", "leaf", "spine"):
    pattern = r"scan_clock_(root|spine\d+)$" if kind == "spine" else f"clock_core_{kind}\\d*$"
    chosen = [row for row in rows if re.match(pattern, row[1])]
    if chosen:
        print(f"wire: {kind:<8} {len(chosen):4d} nets hpwl {sum(r[3] for r in chosen):9.0f} routed {sum(r[4] for r in chosen):9.0f}")
