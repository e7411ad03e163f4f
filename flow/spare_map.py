# ============================================================================
# spare_map.py  Spare map of the hand-off views and its check
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

DOMAINS = ("clk_pb", "clk_core", "clk_axi")
SPARE = re.compile(r"^spare_(clk_[a-z]+)_(\d{3})_([a-z]+)(\d+)$")

# Database orientations and their DEF names
DEF_NAMES = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MX90": "FW", "MY90": "FE"}


def read_table(path):
    """Spare cells and reset-tree leaves from a table of flow/spare_table.tcl"""
    cells, leaves = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "inst" and fields[5] == "spare":
                name, master, x, y, _, _, status, region, ox, oy, orient = fields[1:12]
                x, y, ox, oy = float(x), float(y), float(ox), float(oy)
                # The database origin of a flipped cell is a corner other than
                # the lower left, which DEF gives; the centre tells which.
                cells.append(dict(name=name, master=master, x=x, y=y, region=region,
                                  left=min(ox, 2 * x - ox), bottom=min(oy, 2 * y - oy),
                                  orient=DEF_NAMES[orient]))
            elif fields and fields[0] == "leaf":
                leaves.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
    if not cells:
        sys.exit(f"spare_map.py: no spare cell in {path}")
    if not leaves:
        sys.exit(f"spare_map.py: no reset-tree leaf in {path}")
    return cells, leaves


def write_map(args):
    cells, leaves = read_table(args.table)
    groups = defaultdict(list)
    for cell in cells:
        match = SPARE.match(cell["name"])
        if not match:
            sys.exit(f"spare_map.py: {cell['name']} is not named spare_<domain>_<nnn>_<cell><k>")
        groups[(match.group(1), match.group(2))].append(cell)
    with open(args.out, "w") as out:
        out.write("# Spare map of rubythroat_bsc, written by flow/spare_map.py from the final layout.\n")
        out.write("# group: name, domain, region (control or -), centre x y (um), nearest leaf of the\n")
        out.write("#        domain's reset tree and its distance from the group's flops (Manhattan um)\n")
        out.write("# cell:  name, master, DEF location x y (lower left, um), DEF orientation; inputs on the\n")
        out.write("#        group's tie cell (LO; the flops' RESET_B and the xor's B on HI), the flops' SCE on\n")
        out.write("#        scan_en, SCD and Q in their domain's chain, CLK on a cluster leaf of the domain's\n")
        out.write("#        tree; other outputs open\n")
        for domain, number in sorted(groups, key=lambda key: (DOMAINS.index(key[0]), key[1])):
            members = groups[(domain, number)]
            flops = [c for c in members if SPARE.match(c["name"]).group(3) == "flop"] or members
            fx = sum(c["x"] for c in flops) / len(flops)
            fy = sum(c["y"] for c in flops) / len(flops)
            own = [leaf for leaf in leaves if leaf[1] == domain]
            if not own:
                sys.exit(f"spare_map.py: no reset-tree leaf of {domain}")
            leaf = min(own, key=lambda l: abs(l[2] - fx) + abs(l[3] - fy))
            cx = sum(c["x"] for c in members) / len(members)
            cy = sum(c["y"] for c in members) / len(members)
            region = "control" if all(c["region"] == "control" for c in members) else "-"
            out.write(f"group spare_{domain}_{number} {domain} {region} {cx:.3f} {cy:.3f} {leaf[0]} "
                      f"{abs(leaf[2] - fx) + abs(leaf[3] - fy):.1f}\n")
            for cell in sorted(members, key=lambda c: c["name"]):
                out.write(f"cell {cell['name']} {cell['master']} {cell['left']:.3f} {cell['bottom']:.3f} "
                          f"{cell['orient']}\n")
    print(f"spare map: {len(groups)} groups, {len(cells)} cells in {args.out}")


def check_map(args):
    cells, groups = {}, 0
    with open(args.map) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "group":
                groups += 1
            elif fields[0] == "cell" and len(fields) == 6:
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
            else:
                sys.exit(f"spare_map.py: {args.map}: unread line: {line.strip()}")
    units = None
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(args.defile) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and "spare_" in line:
                match = pattern.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient, status)
    failures = []
    if units is None or not components:
        failures.append(f"{args.defile} has no units or no spare cell")
    for name, (master, x, y, orient) in cells.items():
        if name not in components:
            failures.append(f"{name} is not in the DEF")
            continue
        d = components[name]
        if d[0] != master or abs(d[1] - x) > 0.0005 or abs(d[2] - y) > 0.0005 or d[3] != orient:
            failures.append(f"{name}: map {master} {x} {y} {orient}, DEF {d[0]} {d[1]} {d[2]} {d[3]}")
        if d[4] != "FIXED":
            failures.append(f"{name} is {d[4]} in the DEF")
    for name in sorted(set(components) - set(cells)):
        failures.append(f"{name} is in the DEF but not in the map")
    for failure in failures[:20]:
        print(f"FAIL  spare map: {failure}")
    print(f"spare map: {groups} groups, {len(cells)} cells, {len(components)} spare cells in the DEF: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write")
    write.add_argument("--table", required=True)
    write.add_argument("--out", required=True)
    check = sub.add_parser("check")
    check.add_argument("--map", required=True)
    check.add_argument("--def", dest="defile", required=True)
    args = parser.parse_args()
    if args.command == "write":
        write_map(args)
        return 0
    return check_map(args)


if __name__ == "__main__":
    sys.exit(main())
