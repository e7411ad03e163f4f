# ============================================================================
# handoff_lef.py  Open met5 of the abstract between the supply straps
# ============================================================================

import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


def supply_straps(lines, layer):
    straps = []
    pin = None
    use = None
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, current = words[1], None, None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            current = words[1]
        elif pin and words[0] == "RECT" and use in SUPPLY_USES and current == layer:
            straps.append(line.strip())
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    straps = supply_straps(lines, args.layer)
    if not straps:
        sys.exit(f"handoff_lef.py: no supply pin on {args.layer} in {args.lef}")

    # Swap the layer's whole-die rectangle in OBS for the straps
    out = []
    in_obs = False
    replaced = 0
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skipping = False
        if in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] == args.layer
            if skipping:
                replaced += 1
                out.append(line)
                indent = re.match(r"\s*", line).group(0) + " "
                out.extend(indent + strap for strap in straps)
                continue
        if skipping and words[:1] == ["RECT"]:
            continue
        out.append(line)

    if replaced != 1:
        sys.exit(f"handoff_lef.py: expected one {args.layer} obstruction in {args.lef}, found {replaced}")

    with open(args.out, "w") as stream:
        stream.write(f"# Written by flow/handoff_lef.py: {args.layer} closed only on the {len(straps)} supply straps\n")
        stream.write("\n".join(out) + "\n")
    print(f"handoff_lef.py: {args.out}, {len(straps)} {args.layer} straps kept as obstructions")


if __name__ == "__main__":
    main()
