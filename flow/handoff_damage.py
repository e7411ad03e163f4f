# ============================================================================
# handoff_damage.py  Damaged copy of the views, to see the check fail
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import sys

TOP = "rubythroat_bsc"


def edit(path, change):
    text = path.read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"handoff_damage.py: nothing changed in {path}")
    path.unlink()
    path.write_text(changed)


def moved_pin(views):
    # wk_data[5] one track east, on the LEF alone
    def change(text):
        block = re.search(r"  PIN wk_data\[5\]\n.*?  END wk_data\[5\]\n", text, re.S).group(0)
        moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                       lambda m: f"RECT  {float(m.group(1)) + 0.46:g} {m.group(2)} {float(m.group(3)) + 0.46:g} {m.group(4)} ;",
                       block)
        return text.replace(block, moved)
    edit(views / f"{TOP}.lef", change)


def buried_pin(views):
    # wk_data[5] 3 um inside the die, behind the closed met2
    def change(text):
        block = re.search(r"  PIN wk_data\[5\]\n.*?  END wk_data\[5\]\n", text, re.S).group(0)
        buried = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                        lambda m: f"RECT  {m.group(1)} {float(m.group(2)) - 3.0:g} {m.group(3)} {float(m.group(4)) - 3.0:g} ;",
                        block)
        return text.replace(block, buried)
    edit(views / f"{TOP}.lef", change)


def pin_order(views):
    # Two neighbours on the north edge change places in the order, each
    # keeping its own position
    def change(text):
        lines = text.splitlines(keepends=True)
        north = [index for index, line in enumerate(lines) if line.startswith("north")]
        first, second = north[10], north[11]
        lines[first], lines[second] = lines[second], lines[first]
        return "".join(lines)
    edit(views / f"{TOP}.pins", change)


def dropped_arc(views):
    # The setup check of fec_ready at the slow corner in func
    def change(text):
        pin = re.search(r'    pin\("fec_ready"\) \{\n.*?\n    \}\n', text, re.S).group(0)
        groups = re.findall(r"      timing\(\) \{\n.*?\n      \}\n", pin, re.S)
        setup = [group for group in groups if "setup_rising" in group][0]
        return text.replace(pin, pin.replace(setup, ""))
    edit(views / f"{TOP}_func_ss_100C_1v60.lib", change)


def fast_arc(views):
    # fec_valid's clock-to-output 0.1 ns early at the slow corner in func
    def change(text):
        pin = re.search(r'    pin\("fec_valid"\) \{\n.*?\n    \}\n', text, re.S).group(0)
        faster = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\n\s*values\()([^)]*)\)',
                        lambda m: m.group(1) + re.sub(r"-?\d+\.\d+", lambda v: f"{float(v.group(0)) - 0.1:.5f}", m.group(2)) + ")",
                        pin)
        return text.replace(pin, faster)
    edit(views / f"{TOP}_func_ss_100C_1v60.lib", change)


def netlist(views):
    # One net of the netlist renamed
    def change(text):
        return re.sub(r"\.A\(net(\d+)\)", lambda m: f".A(net{int(m.group(1)) + 1})", text, count=1)
    edit(views / f"{TOP}.v", change)


def unmatched_pin(views):
    # A budget that names a pin the block does not have
    def change(text):
        return text.replace("wk_frame wk_valid", "wk_frame wk_vaild", 1)
    edit(views / "sdc" / "func.sdc", change)


def moved_spare(views):
    # The first spare cell of the map one site east
    def change(text):
        return re.sub(r"^(cell \S+ \S+ )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) + 0.46:.3f}",
                      text, count=1, flags=re.M)
    edit(views / f"{TOP}_spares.txt", change)


KINDS = {
    "moved-pin": moved_pin,
    "buried-pin": buried_pin,
    "pin-order": pin_order,
    "dropped-arc": dropped_arc,
    "fast-arc": fast_arc,
    "netlist": netlist,
    "unmatched-pin": unmatched_pin,
    "moved-spare": moved_spare,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    args = parser.parse_args()

    source = pathlib.Path(args.views)
    target = pathlib.Path(args.out)
    if target.exists():
        shutil.rmtree(target)

    # Links for the large files, then a real copy of the one damaged
    for path in source.rglob("*"):
        relative = path.relative_to(source)
        if relative.parts[0] in ("check", "logs", "work", "view_sdc") or path.is_dir():
            continue
        (target / relative).parent.mkdir(parents=True, exist_ok=True)
        os.link(path, target / relative)
    KINDS[args.kind](target)
    print(f"handoff_damage.py: {args.kind} in {target}")


if __name__ == "__main__":
    main()
