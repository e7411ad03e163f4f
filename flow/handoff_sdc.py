# ============================================================================
# handoff_sdc.py  Constraints for the timing views and the chip top
# ============================================================================

import argparse
import pathlib
import re
import shutil
import sys

DRIVER = re.compile(r"^(\s*set_driving_cell\b.*)\[all_inputs\](.*)$")
MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def fail(message):
    sys.exit(f"handoff_sdc.py: {message}")


# ----------------------------------------------------------------------------
# View constraints
# ----------------------------------------------------------------------------

def narrow_drivers(text, name):
    lines = []
    changed = 0
    for line in text.splitlines():
        match = DRIVER.match(line)
        if match:
            line = f"{match.group(1)}[all_inputs -no_clocks]{match.group(2)}"
            changed += 1
        elif "set_driving_cell" in line and not line.lstrip().startswith("#"):
            fail(f"{name} has a driving cell that this script cannot narrow: {line.strip()}")
        lines.append(line)
    return "\n".join(lines) + "\n", changed


def write_views(args):
    source = pathlib.Path(args.constraints)
    target = pathlib.Path(args.out)
    target.mkdir(parents=True, exist_ok=True)

    # A view written with the clock driver counts its delay into every arc
    narrowed = 0
    files = sorted(source.glob("*.sdc"))
    for path in files:
        text, changed = narrow_drivers(path.read_text(), path.name)
        narrowed += changed
        header = f"# Written by flow/handoff_sdc.py from {path.as_posix()}: no driving cell on clock ports\n"
        (target / path.name).write_text(header + text)

    if narrowed != 1:
        fail(f"expected one set_driving_cell on all inputs, found {narrowed}")
    print(f"handoff_sdc.py: {len(files)} files into {target}, clock ports without a driving cell")


# ----------------------------------------------------------------------------
# Chip-top constraints
# ----------------------------------------------------------------------------

def read_arrivals(folder):
    arrivals = {}
    for mode in MODES:
        for corner in CORNERS:
            path = pathlib.Path(folder) / f"arrival_{mode}_{corner}.txt"
            if not path.exists():
                fail(f"no clock arrivals at {path}")
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) < 3:
                    continue
                early, late = float(words[1]), float(words[2])
                arrivals.setdefault(mode, {}).setdefault(corner, {})[words[0]] = (early, late)
    return arrivals


def write_chip(args):
    source = pathlib.Path(args.templates)
    target = pathlib.Path(args.out)
    target.mkdir(parents=True, exist_ok=True)

    for path in sorted(source.glob("*.sdc")):
        shutil.copyfile(path, target / path.name)

    # Block crossings, on the instance's own pins
    crossings = pathlib.Path(args.constraints) / "crossings.sdc"
    text = crossings.read_text()
    count = text.count("[get_pins {")
    if count == 0:
        fail(f"{crossings} names no pins")
    text = text.replace("[get_pins {", "[bsc_pins {")
    text = text.replace("crossings.sdc  Bounds on", "crossings.sdc  Block crossings at the chip top: bounds on", 1)
    header = f"# Written by flow/handoff_sdc.py from {crossings.as_posix()}, pins under the block instance\n"
    (target / "crossings.sdc").write_text(header + text)

    # Clock arrival behind each pin, by mode and corner
    arrivals = read_arrivals(args.arrivals)
    lines = [
        "# Written by flow/handoff_sdc.py from the final layout's timing views",
        "# Early and late arrival (ns) of each clock, from the block's pin to the",
        "# register that its port budgets count from",
        "",
        "set bsc_arrival {",
    ]
    for mode in MODES:
        lines.append(f"    {mode} {{")
        for corner in CORNERS:
            clocks = " ".join(
                f"{clock} {{{early:.3f} {late:.3f}}}"
                for clock, (early, late) in sorted(arrivals[mode][corner].items())
            )
            lines.append(f"        {corner} {{{clocks}}}")
        lines.append("    }")
    lines.append("}")
    (target / "arrival.sdc").write_text("\n".join(lines) + "\n")
    print(f"handoff_sdc.py: chip-top constraints in {target}, {count} pin groups under the instance")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views")
    views.add_argument("--constraints", default="constraints")
    views.add_argument("--out", required=True)

    chip = commands.add_parser("chip")
    chip.add_argument("--templates", default="handoff")
    chip.add_argument("--constraints", default="constraints")
    chip.add_argument("--arrivals", required=True)
    chip.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "views":
        write_views(args)
    else:
        write_chip(args)


if __name__ == "__main__":
    main()
