"""Sort the markers of a detailed-routing report by what they name (a measurement, not a check).

    python3 scripts/eco_markers.py DRC_REPORT ECO_NETS ECO_CELLS

ECO_NETS and ECO_CELLS are the lists of scripts/eco_sets.tcl. Each marker is counted by its type, its layer
and the kinds of object in its sources: an ECO net (routed by the ECO), a kept net (one that kept its wires),
a supply net, an added or changed cell, or any other cell. A report line that does not parse stops the script.
"""
import collections
import re
import sys

BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def names(path):
    with open(path) as handle:
        return {line.split()[0].replace("\\", "") for line in handle if line.strip()}


def cells(path):
    with open(path) as handle:
        return {line.split()[1].replace("\\", "") for line in handle if line.strip()}


def markers(path):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                found.append({"type": text.split(":", 1)[1].strip(), "srcs": None, "box": None})
            elif text.startswith("srcs:"):
                found[-1]["srcs"] = text.split()[1:]
            elif text.startswith("bbox"):
                match = BOX.search(text)
                if not match:
                    sys.exit(f"eco_markers: {path}:{number} does not parse: {text}")
                found[-1]["box"] = tuple(float(match.group(i)) for i in range(1, 5)) + (match.group(5),)
            elif text and not text.startswith(("comment", "type", "id", "layer")):
                sys.exit(f"eco_markers: {path}:{number} does not parse: {text}")
    for marker in found:
        if marker["srcs"] is None or marker["box"] is None:
            sys.exit(f"eco_markers: {path} has a marker without sources or box")
    return found


def kind(source, eco_nets, eco_cells):
    category, _, name = source.partition(":")
    name = name.replace("\\", "")
    if category == "net":
        if name in ("vccd1", "vssd1"):
            return "supply net"
        return "ECO net" if name in eco_nets else "kept net"
    return "added or changed cell" if name.split("/")[0] in eco_cells else "other cell"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, nets_path, cells_path = sys.argv[1:]
    eco_nets, eco_cells = names(nets_path), cells(cells_path)
    found = markers(report)
    if not found:
        sys.exit(f"eco_markers: no marker in {report}")
    by_kind = collections.Counter()
    by_layer = collections.Counter()
    by_band = collections.Counter()
    for marker in found:
        kinds = " and ".join(sorted({kind(source, eco_nets, eco_cells) for source in marker["srcs"]}))
        by_kind[kinds] += 1
        by_layer[(marker["type"], marker["box"][4])] += 1
        by_band[int(marker["box"][1] // 200) * 200] += 1
    print(f"{len(found)} markers in {report}")
    for kinds, count in by_kind.most_common():
        print(f"  {count:6d}  {kinds}")
    for (marker_type, layer), count in by_layer.most_common(8):
        print(f"  {count:6d}  {marker_type} on {layer}")
    for band, count in sorted(by_band.items()):
        print(f"  {count:6d}  y = {band} to {band + 200} um")


if __name__ == "__main__":
    main()
