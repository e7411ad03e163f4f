# ============================================================================
# handoff_top.py  Chip-level test top around the block's abstract
# ============================================================================

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def lef_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif inside and pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif inside and words[:2] == ["END", pin]:
            pin = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="rubythroat_bsc")
    parser.add_argument("--top", default="rubythroat_chip_test")
    parser.add_argument("--instance", default="u_bsc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef, args.macro)
    if not pins:
        sys.exit(f"handoff_top.py: no pins of {args.macro} in {args.lef}")

    # Group bits into buses
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
        if index is not None:
            entry["bits"].append(index)
        if entry["direction"] != pin["direction"]:
            sys.exit(f"handoff_top.py: {base} mixes directions")

    words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    declarations = []
    connections = []
    for base in sorted(ports):
        entry = ports[base]
        width = ""
        if entry["bits"]:
            bits = sorted(entry["bits"])
            if bits != list(range(len(bits))):
                sys.exit(f"handoff_top.py: {base} has gaps in its bits")
            width = f"[{bits[-1]}:0] "
        declarations.append(f"  {words[entry['direction']]} wire {width}{base}")
        connections.append(f"    .{base}({base})")

    with open(args.out, "w") as stream:
        stream.write(f"// Written by flow/handoff_top.py from {args.lef}\n")
        stream.write(f"module {args.top} (\n")
        stream.write(",\n".join(declarations) + "\n);\n\n")
        stream.write(f"  {args.macro} {args.instance} (\n")
        stream.write(",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"handoff_top.py: {args.top} with {len(ports)} ports, {sum(max(1, len(p['bits'])) for p in ports.values())} bits")


if __name__ == "__main__":
    main()
