#!/usr/bin/env python3
# ============================================================================
# flow_gate.py  Routed flow figures against the open-item list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def route_figures(log_path):
    text = log_path.read_text()
    overflow = [int(value) for value in re.findall(r"global route, [^:]*: overflow (\d+)", text)]
    drc = re.findall(r"router violations after detailed route: (\d+)", text)
    antenna = re.findall(r"antenna violations after detailed route: (\d+)", text)
    if not overflow or not drc or not antenna:
        raise ValueError(f"{log_path}: overflow, router or antenna line missing")
    return {
        "flow_overflow": max(overflow),
        "flow_router_drc": int(drc[-1]),
        "flow_antenna": int(antenna[-1]),
    }


def eco_figures(log_path):
    text = log_path.read_text()
    drc = re.findall(r"^eco: router violations (\d+)$", text, re.M)
    antenna = re.findall(r"^eco: antenna violations (\d+)$", text, re.M)
    if not drc or not antenna:
        raise ValueError(f"{log_path}: router or antenna line missing")
    return {"flow_eco_router_drc": int(drc[-1]), "flow_eco_antenna": int(antenna[-1])}


def timing_figures(summary_path):
    figures = {}
    pattern = re.compile(r"^(slow|fast)\s+(setup|hold)\s+worst\s+(-?[\d.]+) ns\s+total\s+(-?[\d.]+) ns$")
    for line in summary_path.read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise ValueError(f"{summary_path}: unparsed line '{line}'")
        corner, kind, worst, _ = match.groups()
        figures[f"flow_{kind}_{corner}"] = float(worst)
    expected = {f"flow_{kind}_{corner}" for kind in ("setup", "hold") for corner in ("slow", "fast")}
    if set(figures) != expected:
        raise ValueError(f"{summary_path}: figures {sorted(figures)} instead of {sorted(expected)}")
    return figures


def sram_figures(report_path):
    figures = {}
    lines = report_path.read_text().splitlines()
    if not lines or not lines[0].startswith("class"):
        raise ValueError(f"{report_path}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 5 and fields[4] == "tied":
            continue
        if len(fields) != 5:
            raise ValueError(f"{report_path}: unparsed line '{line}'")
        name, _, worst, limit, _ = fields
        figures[f"flow_sram_slew_{name}"] = (float(worst), float(limit))
    if not figures:
        raise ValueError(f"{report_path}: no SRAM pin class")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", default="build/flow/logs/5_route.log")
    parser.add_argument("--eco-log", default="build/flow/logs/5_eco.log")
    parser.add_argument("--timing", default="build/flow/reports/final_timing.txt")
    parser.add_argument("--sram-slew", default="build/flow/reports/final_sram_slew.txt")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        figures = route_figures(Path(arguments.route_log))
        figures.update(eco_figures(Path(arguments.eco_log)))
        figures.update(timing_figures(Path(arguments.timing)))
        limits = sram_figures(Path(arguments.sram_slew))
    except (OSError, ValueError) as error:
        print(f"FLOW GATE FAIL: {error}")
        return 1

    pending = read_pending(Path(arguments.pending))
    failures = 0
    figures.update({key: value for key, (value, _) in limits.items()})
    for key, value in sorted(figures.items()):
        if key in limits:
            missed = value > limits[key][1]
        elif key.startswith(("flow_setup", "flow_hold")):
            missed = value < 0
        else:
            missed = value > 0
        if missed and key in pending:
            verdict = "OPEN"
        elif missed:
            verdict = "FAIL"
            failures += 1
        elif key in pending:
            verdict = "FAIL (listed but met: remove the row)"
            failures += 1
        else:
            verdict = "PASS"
        print(f"{key:21s} {value:10.3f}  {verdict}")

    print("FLOW GATE FAIL" if failures else "FLOW GATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
