# ============================================================================
# handoff_check.py  Hand-off views against the final layout
# ============================================================================

import argparse
import fnmatch
import hashlib
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"PASS  {message}")


def require(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff_check.py: {path} is missing or empty")
    return path


def read(path):
    return require(path).read_text()


def finish(name):
    print(f"{name}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


# ============================================================================
# Layout views
# ============================================================================

def rect_key(rect):
    return tuple(round(value * 1000) for value in rect)


def parse_lef(text, macro):
    lef = {"size": None, "pins": {}, "obs": {}}
    inside = False
    section = None
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            lef["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            lef["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                lef["pins"][pin]["shapes"].append((layer, rect))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return lef


def parse_def(text):
    design = {"die": None, "pins": {}, "straps": {}, "components": []}
    units = 1000.0
    section = None
    pin = None
    layer_shapes = []
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            units = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(value / units for value in numbers)
        elif head in ("PINS", "SPECIALNETS", "COMPONENTS", "NETS"):
            section = head
        elif head == "END" and len(words) > 1 and words[1] == section:
            if section == "PINS" and pin:
                design["pins"][pin["name"]] = pin
            section, pin = None, None
        elif section == "COMPONENTS" and head == "-":
            design["components"].append((words[1].replace("\\", ""), words[2]))
        elif section == "PINS":
            if head == "-":
                if pin:
                    design["pins"][pin["name"]] = pin
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "local": []}
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                at = words.index("LAYER")
                numbers = [float(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                pin["local"].append((words[at + 1], tuple(value / units for value in numbers[:4])))
            if "FIXED" in words or "PLACED" in words:
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                x, y, orient = float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
                if orient != "N":
                    sys.exit(f"handoff_check.py: pin {pin['name']} has orientation {orient}, which this check does not read")
                for layer, (x1, y1, x2, y2) in pin["local"]:
                    pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                pin["local"] = []
        elif section == "SPECIALNETS" and "SHAPE" in words and "STRIPE" in words:
            at = words.index("NEW") + 1 if "NEW" in words else words.index("ROUTED") + 1
            layer, width = words[at], float(words[at + 1]) / units
            numbers = [float(word) / units for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                continue
            x1, y1, x2, y2 = numbers
            half = width / 2
            if y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["straps"].setdefault(layer, []).append(rect)
    return design


def parse_pins_table(text):
    rows = []
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        edge, order, name, direction, layer, x, y, w, h = line.split()
        rows.append({"edge": edge, "order": int(order), "name": name, "direction": direction,
                     "layer": layer, "x": float(x), "y": float(y), "w": float(w), "h": float(h)})
    return rows


def check_layout(args):
    lef = parse_lef(read(args.lef), args.macro)
    design = parse_def(read(args.def_file))
    table = parse_pins_table(read(args.pins))

    # Size
    x0, y0, x1, y1 = design["die"]
    if lef["size"] is None:
        fail("the LEF gives no SIZE")
    elif (x0, y0) != (0.0, 0.0) or rect_key((0, 0) + lef["size"]) != rect_key((0, 0, x1, y1)):
        fail(f"LEF size {lef['size']} against the DEF die {design['die']}")
    else:
        passed(f"size {lef['size'][0]} x {lef['size'][1]} um equals the DEF die")

    # Pins, signal and supply
    names = set(design["pins"])
    if set(lef["pins"]) != names:
        fail(f"pins only in the DEF: {sorted(names - set(lef['pins']))[:5]}, "
             f"only in the LEF: {sorted(set(lef['pins']) - names)[:5]}")
    wrong = []
    for name in sorted(names & set(lef["pins"])):
        ours, theirs = lef["pins"][name], design["pins"][name]
        same_shapes = sorted((layer, rect_key(rect)) for layer, rect in ours["shapes"]) == \
            sorted((layer, rect_key(rect)) for layer, rect in theirs["shapes"])
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"] or not same_shapes:
            wrong.append(name)
    if wrong:
        fail(f"{len(wrong)} pins differ in direction, use, layer or shape, first {wrong[:5]}")
    else:
        passed(f"{len(names)} pins with direction, use, layers and shapes as in the DEF")

    # Obstructions
    die = rect_key((0, 0) + lef["size"]) if lef["size"] else None
    for layer in SIGNAL_LAYERS:
        if [rect_key(rect) for rect in lef["obs"].get(layer, [])] != [die]:
            fail(f"{layer} is not closed over the whole die in OBS")
    straps = sorted(rect_key(rect) for rect in design["straps"].get("met5", []))
    closed = sorted(rect_key(rect) for rect in lef["obs"].get("met5", []))
    if not straps:
        fail("the DEF has no met5 straps")
    elif closed != straps:
        fail(f"met5 obstructions ({len(closed)}) are not the DEF's {len(straps)} met5 straps")
    else:
        passed(f"OBS closes met1 to met4 over the die and met5 on its {len(straps)} straps only")

    # Pin order
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if sorted(row["name"] for row in table) != sorted(signal):
        fail(f"pin table has {len(table)} rows for {len(signal)} signal pins")
    bad = []
    for row in table:
        pin = signal.get(row["name"])
        lef_pin = lef["pins"].get(row["name"])
        if not pin or not lef_pin or len(pin["shapes"]) != 1:
            bad.append(row["name"])
            continue
        layer, shape = pin["shapes"][0]
        px1, py1, px2, py2 = (round(value, 3) for value in shape)
        edge = ("west" if px1 == 0 else "east" if px2 == round(x1, 3) else "south" if py1 == 0 else
                "north" if py2 == round(y1, 3) else "none")
        centre = (round((px1 + px2) / 2, 3), round((py1 + py2) / 2, 3))
        lef_layer, lef_rect = lef_pin["shapes"][0]
        if (row["edge"] != edge or row["layer"] != layer or lef_layer != layer
                or (row["x"], row["y"]) != centre or rect_key(lef_rect) != rect_key((px1, py1, px2, py2))
                or (round(row["w"], 3), round(row["h"], 3)) != (round(px2 - px1, 3), round(py2 - py1, 3))):
            bad.append(row["name"])
    for edge in ("west", "north", "east", "south"):
        rows = [row for row in table if row["edge"] == edge]
        along = [row["y"] if edge in ("west", "east") else row["x"] for row in rows]
        if [row["order"] for row in rows] != list(range(1, len(rows) + 1)) or along != sorted(along):
            bad.append(f"order along {edge}")
    if bad:
        fail(f"pin table disagrees with the DEF or LEF at {len(bad)} rows, first {bad[:5]}")
    else:
        passed(f"pin table: {len(table)} pins, edge, layer and position as in the DEF and LEF, in order along each edge")
    finish("check layout")


# ============================================================================
# Netlist
# ============================================================================

def digest(path):
    return hashlib.sha256(require(path).read_bytes()).hexdigest()


def instances(text):
    found = set()
    for match in re.finditer(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            found.add(match.group(2).lstrip("\\"))
    return found


def spef_nets(path):
    require(path)
    count = 0
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                count += 1
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return design, count


def check_files(args):
    # Netlist, the one that the equivalence check and LVS read
    ours, reference = digest(args.netlist), digest(args.reference_netlist)
    if ours != reference:
        fail(f"netlist sha256 {ours[:16]} differs from {args.reference_netlist} ({reference[:16]})")
    else:
        passed(f"netlist sha256 {ours[:16]} equals {args.reference_netlist}")

    design = parse_def(read(args.def_file))
    placed = {name for name, master in design["components"] if not PHYSICAL.search(master)}
    listed = instances(read(args.netlist))
    if placed != listed:
        fail(f"netlist has {len(listed)} instances and the DEF {len(placed)} logic cells, "
             f"{len(placed ^ listed)} differ")
    else:
        passed(f"netlist instances equal the DEF's {len(placed)} logic cells")

    powered = read(args.pg)
    with_supply = instances(powered)
    missing = [net for net in ("vccd1", "vssd1") if not re.search(rf"\b{net}\b", powered)]
    if with_supply != listed or missing:
        fail(f"netlist with supplies differs in instances ({len(with_supply ^ listed)}) or lacks {missing}")
    else:
        passed("netlist with supplies has the same instances, joined to vccd1 and vssd1")

    # GDS, the one that sign-off judges
    ours, reference = digest(args.gds), digest(args.reference_gds)
    if ours != reference:
        fail(f"GDS sha256 {ours[:16]} differs from {args.reference_gds}")
    else:
        passed(f"GDS sha256 {ours[:16]} equals {args.reference_gds}")

    # Parasitics, one file a corner over the same nets
    counts = {}
    for path in args.spef:
        name, nets = spef_nets(path)
        counts[path] = nets
        if name != args.macro or nets == 0:
            fail(f"{path} is for {name} with {nets} nets")
    for path, reference in zip(args.spef, args.reference_spef):
        if reference != "-" and digest(path) != digest(reference):
            fail(f"{path} differs from {reference}")
    if len(set(counts.values())) != 1:
        fail(f"the SPEF files hold different net counts: {counts}")
    elif not failures:
        passed(f"{len(counts)} SPEF files of {args.macro}, {next(iter(counts.values()))} nets each")
    finish("check files")


# ============================================================================
# Timing views
# ============================================================================

def parse_figures(path):
    figures = {}
    static = {}
    for line in read(path).splitlines():
        words = line.split()
        if words[0] == "static":
            static[words[1]] = line.split('"')[1]
            continue
        port, direction, setup, hold, setup_signoff, hold_signoff = words
        figures[port] = (direction, setup, hold, setup_signoff, hold_signoff)
    return figures, static


def log_section(text, name):
    match = re.search(rf"handoff_timing: {name} begin\n(.*?)handoff_timing: {name} end", text, re.S)
    return match.group(1) if match else None


def read_arrivals(path):
    text = read(path)
    spread = {}
    for mode, body in re.findall(r"^\s{4}(\w+) \{\n(.*?)^\s{4}\}", text, re.M | re.S):
        for corner, clocks in re.findall(r"^\s+(\S+) \{(.*)\}$", body, re.M):
            values = re.findall(r"(\S+) \{(\S+) (\S+)\}", clocks)
            spread[(mode, corner)] = max(float(late) - float(early) for _, early, late in values)
    return spread


def check_timing(args):
    folder = pathlib.Path(args.dir)
    spread = read_arrivals(args.arrivals)
    tolerance = args.tolerance
    for mode in MODES:
        for corner in CORNERS:
            flat, _ = parse_figures(folder / f"flat_{mode}_{corner}.txt")
            for tool in args.tools:
                name = f"{mode} {corner} {tool}"
                top, static = parse_figures(folder / f"top_{tool}_{mode}_{corner}.txt")
                log = read(folder / f"top_{tool}_{mode}_{corner}.log")
                if not static:
                    fail(f"{name}: the constraints name no static pins")

                def is_static(port):
                    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in static)

                # Objects and endpoints
                constraints = log_section(log, "constraints")
                endpoints = log_section(log, "endpoints")
                if constraints is None or endpoints is None:
                    fail(f"{name}: the log has no constraints or endpoints section")
                    continue
                unmatched = [line.strip() for line in constraints.splitlines()
                             if re.search(r"not found|rror", line)]
                if unmatched:
                    fail(f"{name}: {len(unmatched)} unmatched objects or errors, first: {unmatched[0]}")
                open_ends = []
                for line in endpoints.splitlines():
                    pin = line.strip()
                    if not line.startswith("  ") or not pin:
                        continue
                    port = pin.split("/", 1)[1] if pin.startswith("u_bsc/") else pin
                    if port in flat and not is_static(port):
                        open_ends.append(pin)
                if open_ends:
                    fail(f"{name}: {len(open_ends)} unconstrained endpoints at the block's pins, first {open_ends[:4]}")

                # Routes from the top's die edge to every pin
                if tool == "router":
                    routes = re.search(r"handoff_timing: routes (\d+) nets, (\d+) without wires, (\d+) violations", log)
                    pins = len([port for port in top if port != "internal"])
                    if not routes:
                        fail(f"{name}: the log has no routing result")
                    elif routes.groups() != (str(pins), "0", "0"):
                        fail(f"{name}: routes to {pins} pins gave {routes.group(0)}")

                # Slack at every pin, against flat timing without the clock path
                # credit that a view cannot take
                worst = (0.0, "")
                credit = (0.0, "")
                errors = []
                compared = 0
                for port, (direction, *flat_slack) in flat.items():
                    if direction not in ("input", "output") or is_static(port):
                        continue
                    if port not in top:
                        errors.append(f"{port} missing")
                        continue
                    for side, ours, theirs, signoff in zip(("setup", "hold"), top[port][1:3], flat_slack[:2],
                                                           flat_slack[2:]):
                        if theirs == "none" and ours == "none":
                            continue
                        if "none" in (ours, theirs):
                            errors.append(f"{port} {side} flat {theirs} view {ours}")
                            continue
                        compared += 1
                        difference = float(ours) - float(theirs)
                        if abs(difference) > abs(worst[0]):
                            worst = (difference, f"{port} {side}")
                        if float(signoff) - float(ours) > credit[0]:
                            credit = (float(signoff) - float(ours), f"{port} {side}")
                        # Read flat under the instance, a port net loses its wire from the
                        # last driver to the pin (up to 0.11 ns seen), so only the views
                        # are held to the tolerance
                        if tool != "chip" and abs(difference) > tolerance:
                            errors.append(f"{port} {side} {difference:+.3f}")

                # The credit is bounded by the clock's early to late spread
                if tool != "chip" and credit[0] > spread[(mode, corner)] + tolerance:
                    errors.append(f"clock path credit {credit[0]:.3f} at {credit[1]} over the arrival spread")

                # Inside the block, where the top reads it flat
                if tool == "chip":
                    for side, ours, theirs in zip(("setup", "hold"), top.get("internal", ("", "none", "none"))[1:3],
                                                   flat.get("internal", ("", "none", "none"))[1:3]):
                        if "none" in (ours, theirs) or abs(float(ours) - float(theirs)) > tolerance:
                            errors.append(f"internal {side} flat {theirs} top {ours}")

                if errors:
                    fail(f"{name}: {len(errors)} pin figures off flat timing by more than {tolerance:.3f} ns, "
                         f"first {errors[:4]}")
                elif not compared:
                    fail(f"{name}: nothing compared")
                elif not unmatched and not open_ends:
                    if tool == "chip":
                        detail = (f"read, internal setup {top['internal'][1]} and hold {top['internal'][2]} ns "
                                  f"as flat")
                    else:
                        detail = (f"within {tolerance:.3f} ns (worst {worst[0]:+.3f} at {worst[1]}), "
                                  f"{credit[0]:.3f} ns under sign-off at {credit[1]}")
                        if tool == "router":
                            detail += ", every pin routed clean"
                    passed(f"{name}: {compared} setup and hold figures {detail}, "
                           f"no unmatched object or open pin, {len(static)} static pin groups")
    finish("check timing")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--pins", required=True)
    layout.add_argument("--macro", default="rubythroat_bsc")

    files = commands.add_parser("files")
    files.add_argument("--netlist", required=True)
    files.add_argument("--pg", required=True)
    files.add_argument("--reference-netlist", required=True)
    files.add_argument("--def", dest="def_file", required=True)
    files.add_argument("--gds", required=True)
    files.add_argument("--reference-gds", required=True)
    files.add_argument("--spef", nargs="+", required=True)
    files.add_argument("--reference-spef", nargs="+", required=True)
    files.add_argument("--macro", default="rubythroat_bsc")

    timing = commands.add_parser("timing")
    timing.add_argument("--dir", required=True)
    timing.add_argument("--arrivals", required=True)
    timing.add_argument("--tools", nargs="+", default=["router", "sta", "chip"])
    timing.add_argument("--tolerance", type=float, default=0.03)

    args = parser.parse_args()
    {"layout": check_layout, "files": check_files, "timing": check_timing}[args.command](args)


if __name__ == "__main__":
    main()
