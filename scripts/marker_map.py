#!/usr/bin/env python3
"""Where a detailed route's markers lie: the tiles with the most markers, by layer and type.

    python3 scripts/marker_map.py REPORT [--tile UM] [--top N] [--since OLDER_REPORT]

REPORT is a marker report of the detailed router (-output_drc, or the report it writes after an iteration
with -drc_report_iter_step). With --since, each tile also shows the markers of an older report, so that the
tiles whose markers stay from one iteration to the next stand out. A line that the script does not read
stops it with an error.
"""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            if text.startswith("srcs:") or text.startswith("comment:") or text.startswith("congestion information:"):
                continue
            match = BBOX.search(text)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            sys.exit(f"marker_map: {path} line {number} not read: {text}")
    if kind is not None:
        sys.exit(f"marker_map: {path} ends inside a marker")
    return markers


def tiles(markers, size):
    table = collections.defaultdict(collections.Counter)
    for kind, layer, x, y in markers:
        table[(int(x // size), int(y // size))][f"{layer} {kind}"] += 1
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--since")
    args = parser.parse_args()
    markers = read_markers(args.report)
    table = tiles(markers, args.tile)
    older = tiles(read_markers(args.since), args.tile) if args.since else None
    print(f"{args.report}: {len(markers)} markers in {len(table)} tiles of {args.tile:g} um")
    kinds = collections.Counter(f"{layer} {kind}" for kind, layer, _, _ in markers)
    print("by layer and type: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    ranked = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    for (column, row), counts in ranked[: args.top]:
        total = sum(counts.values())
        before = f", {sum(older[(column, row)].values())} before" if older is not None else ""
        common = ", ".join(f"{name} {count}" for name, count in counts.most_common(3))
        print(f"  x {column * args.tile:7.0f}-{(column + 1) * args.tile:<7.0f} y {row * args.tile:6.0f}-"
              f"{(row + 1) * args.tile:<6.0f} {total:5d}{before}: {common}")


if __name__ == "__main__":
    main()
