# ============================================================================
# def_nets.py  Splice and compare the routed nets of two DEFs
# ============================================================================

import argparse
import hashlib
import re
import sys


def sections(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", line)
        if match:
            current = match.group(1)
            found[current] = [index, None]
        elif current and line.strip() == "END " + current:
            found[current][1] = index
            current = None
    return lines, found


def net_entries(lines, section):
    start, end = section
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        if name is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                continue
            name = match.group(1)
            first = index
        if line.rstrip().endswith(";"):
            entries[name] = (first, index)
            order.append(name)
            name = None
    return entries, order


def wiring(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    position = text.find("+ ROUTED")
    return "" if position < 0 else " ".join(text[position:].split())


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    position = text.find("+ ROUTED")
    head = text if position < 0 else text[:position]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_names(lines, section):
    if section is None:
        return set()
    start, end = section
    return {match.group(1) for line in lines[start + 1:end] for match in [re.match(r"^\s*-\s+(\S+)", line)] if match}


def digest(lines, section):
    start, end = section
    return hashlib.sha256("\n".join(lines[start:end + 1]).encode()).hexdigest()


def splice(arguments):
    base, base_sections = sections(arguments.patched)
    routed, routed_sections = sections(arguments.routed)

    if digest(base, base_sections["COMPONENTS"]) != digest(routed, routed_sections["COMPONENTS"]):
        sys.exit("def_nets: the routed DEF's cells differ from the patched DEF's")
    extra = via_names(routed, routed_sections.get("VIAS")) - via_names(base, base_sections.get("VIAS"))
    if extra:
        sys.exit("def_nets: the routed DEF has vias that the patched DEF lacks: " + " ".join(sorted(extra)))

    base_nets, _ = net_entries(base, base_sections["NETS"])
    routed_nets, _ = net_entries(routed, routed_sections["NETS"])
    replace = {}
    for name, span in routed_nets.items():
        if not wiring(routed, span):
            continue
        if name not in base_nets:
            sys.exit(f"def_nets: routed net {name} is not in the patched DEF")
        if pins(base, base_nets[name]) != pins(routed, span):
            sys.exit(f"def_nets: net {name} has other pins in the routed DEF")
        replace[base_nets[name][0]] = (base_nets[name][1], routed[span[0]:span[1] + 1])

    output = []
    index = 0
    while index < len(base):
        if index in replace:
            last, text = replace[index]
            output.extend(text)
            index = last + 1
        else:
            output.append(base[index])
            index += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"def_nets: {len(replace)} routed nets spliced into {arguments.output}")


def compare(arguments):
    start, start_sections = sections(arguments.start)
    final, final_sections = sections(arguments.final)
    start_nets, order = net_entries(start, start_sections["NETS"])
    final_nets, _ = net_entries(final, final_sections["NETS"])

    removed = [name for name in order if name not in final_nets]
    rewired = []
    changed_pins = 0
    for name in order:
        if name not in final_nets:
            continue
        if wiring(start, start_nets[name]) != wiring(final, final_nets[name]):
            same = pins(start, start_nets[name]) == pins(final, final_nets[name])
            changed_pins += not same
            rewired.append((name, "same pins" if same else "pins changed"))

    added = [name for name in final_nets if name not in start_nets and wiring(final, final_nets[name])]

    with open(arguments.report, "w") as handle:
        for name, kind in rewired:
            handle.write(f"{name} {kind}\n")
        for name in removed:
            handle.write(f"{name} removed\n")
        for name in added:
            handle.write(f"{name} new\n")
    # The frozen check's nets_rerouted of the third trial, 2,155, was the
    # sum of the three kinds below (1,377 + 52 + 726)
    print(f"nets of the start whose wiring differs {len(rewired)}: pins changed {changed_pins},"
          f" pins unchanged {len(rewired) - changed_pins}; nets of the start removed {len(removed)};"
          f" new routed nets {len(added)}; all three {len(rewired) + len(removed) + len(added)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("output")
    command = commands.add_parser("compare")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("report")
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
