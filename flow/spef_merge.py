"""Extracted parasitics with the edited nets' estimates in place of their old wires."""

import argparse
import re
import sys

# The extraction writes ohms and the placement estimate kilohms; both write picofarads.
UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def plain(name):
    return name.replace("\\", "")


def header_unit(lines, key):
    for line in lines:
        if line.startswith(key):
            return line.split()[2]
    raise SystemExit(f"spef_merge: no {key} line")


def nets(path):
    """Header lines, name map and the D_NET blocks of a SPEF file, each block as its name and lines."""
    header = []
    mapping = {}
    blocks = []
    block = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                block = [plain(mapping.get(key, key)), [line]]
                blocks.append(block)
            elif block is not None:
                block[1].append(line)
            else:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    mapping[match.group(1)] = match.group(2)
                header.append(line)
    if not blocks:
        raise SystemExit(f"spef_merge: no nets in {path}")
    return header, blocks


def scaled(lines, factor):
    """A block's lines with its resistances scaled to the extraction's unit."""
    result = []
    section = None
    for line in lines:
        if line.startswith("*"):
            section = line.split()[0]
            result.append(line)
            continue
        fields = line.split()
        if section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:g}"
            line = " ".join(fields) + "\n"
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted")
    parser.add_argument("estimated")
    parser.add_argument("edited", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = {plain(line.strip()) for line in handle if line.strip()}
    header, extracted = nets(args.extracted)
    estimate_header, estimated = nets(args.estimated)
    for key in ("*C_UNIT", "*T_UNIT"):
        if header_unit(header, key) != header_unit(estimate_header, key):
            raise SystemExit(f"spef_merge: {key} differs between the two files")
    factor = UNITS[header_unit(estimate_header, "*R_UNIT")] / UNITS[header_unit(header, "*R_UNIT")]

    kept = [block for block in extracted if block[0] not in edited]
    added = [block for block in estimated if block[0] in edited]
    missing = edited - {block[0] for block in added}
    with open(args.output, "w") as handle:
        handle.writelines(header)
        for name, lines in kept:
            handle.writelines(lines)
        for name, lines in added:
            handle.writelines(scaled(lines, factor))
    print(f"spef_merge: {len(kept)} extracted nets, {len(added)} estimated nets, "
          f"{len(extracted) - len(kept)} extracted nets replaced, {len(missing)} edited nets without an estimate")


if __name__ == "__main__":
    sys.exit(main())
