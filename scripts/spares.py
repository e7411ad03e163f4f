#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare groups: plan, coverage, map and the map's check
# ============================================================================
"""Spare cell groups of the layout (flow/spares.tcl builds them).

    plan      places groups greedily for coverage, from a table of the
              placed design (flow/spare_table.tcl)
    coverage  measures, on a table, the distance from every standard cell to
              the nearest group, from every register to the nearest spare
              flop of its clock domain, and from every spare flop to the
              nearest leaf of its domain's reset tree, by unit and domain,
              and fails beyond a bar
    map       writes the spare map of the hand-off views from a table
    check     compares a spare map with a DEF, and the DEF's spares with the
              sites where the spare stage fixed them

Distances are Manhattan, between the centres of cell boxes, in um. A group's
place is the centre of its cells. The unit of a cell is its instance name's
leading u_ levels (at most two); a cell whose name carries none (the flat
netlist's glue, the flow's buffers and tree) counts in the unit of the
nearest register.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(clk_[a-z]+)_(\d{3})_([a-z]+)(\d+)$")
INDEX = re.compile(r"\\?\[\d+\\?\]")
DOMAINS = ("clk_pb", "clk_core", "clk_axi")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, path):
        self.settings = {}
        self.macros = []
        self.blockages = []
        self.insts = []
        self.leaves = {}
        self.resets = {}
        self.control = []
        self.core = None
        self.row_height = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind == "core":
                        self.core = tuple(float(v) for v in fields[1:5])
                    elif kind == "row_height":
                        self.row_height = float(fields[1])
                    elif kind == "setting":
                        self.settings[fields[1]] = float(fields[2])
                    elif kind == "control":
                        self.control.append((fields[1], int(fields[2])))
                    elif kind == "macro":
                        self.macros.append((fields[1],) + tuple(float(v) for v in fields[2:6]))
                    elif kind == "blockage":
                        self.blockages.append((fields[1],) + tuple(float(v) for v in fields[2:6]))
                    elif kind == "inst":
                        name, master, x, y, cls, domain, status, region, ox, oy, orient = fields[1:12]
                        self.insts.append(dict(name=name, master=master, x=float(x), y=float(y), cls=cls,
                                               domain=domain, status=status, region=region,
                                               ox=float(ox), oy=float(oy), orient=orient))
                    elif kind == "leaf":
                        self.leaves[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                    elif kind == "reset":
                        self.resets[fields[1]] = fields[2]
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    sys.exit(f"spares.py: {path}:{number}: unread line: {line.strip()}")
        if self.core is None or self.row_height is None:
            sys.exit(f"spares.py: {path} holds no core or row height")

    def spares(self):
        return [inst for inst in self.insts if inst["cls"] == "spare"]

    def standard(self):
        return [inst for inst in self.insts if inst["cls"] in ("cell", "register")]

    def registers(self):
        return [inst for inst in self.insts if inst["cls"] == "register"]


def unit_name(name):
    keep = []
    for part in name.split(".")[:-1]:
        part = INDEX.sub("", part)
        if part.startswith("u_") and len(keep) < 2:
            keep.append(part)
        else:
            break
    return ".".join(keep)


def units_of(table, insts):
    """Unit of each instance, the nearest register's where the name has none."""
    registers = [inst for inst in table.registers() if unit_name(inst["name"])]
    rx = np.array([inst["x"] for inst in registers])
    ry = np.array([inst["y"] for inst in registers])
    runits = [unit_name(inst["name"]) for inst in registers]
    units = []
    pending = []
    for index, inst in enumerate(insts):
        unit = unit_name(inst["name"])
        units.append(unit)
        if not unit:
            pending.append(index)
    for start in range(0, len(pending), 2000):
        chunk = pending[start:start + 2000]
        xs = np.array([insts[i]["x"] for i in chunk])
        ys = np.array([insts[i]["y"] for i in chunk])
        distance = np.abs(xs[:, None] - rx[None, :]) + np.abs(ys[:, None] - ry[None, :])
        for i, nearest in zip(chunk, distance.argmin(axis=1)):
            units[i] = runits[nearest]
    return units


def groups_of(table):
    """Spare groups: name -> {domain, cells}, from the spare cells' names."""
    groups = {}
    for inst in table.spares():
        match = SPARE.match(inst["name"])
        if not match:
            sys.exit(f"spares.py: spare cell {inst['name']} is not named spare_<domain>_<nnn>_<cell><k>")
        domain, number, short, k = match.groups()
        name = f"spare_{domain}_{number}"
        group = groups.setdefault(name, dict(domain=domain, cells=[]))
        group["cells"].append(dict(inst, short=short, k=int(k)))
    for group in groups.values():
        group["x"] = float(np.mean([cell["x"] for cell in group["cells"]]))
        group["y"] = float(np.mean([cell["y"] for cell in group["cells"]]))
        group["region"] = ",".join(sorted({cell["region"] for cell in group["cells"]}))
    return groups


def nearest(xs, ys, px, py):
    """Distance from each point (xs, ys) to the nearest of (px, py), and its index."""
    xs, ys = np.asarray(xs, float), np.asarray(ys, float)
    if len(px) == 0:
        return np.full(len(xs), np.inf), np.full(len(xs), -1)
    px, py = np.asarray(px, float), np.asarray(py, float)
    best = np.full(len(xs), np.inf)
    which = np.full(len(xs), -1)
    for start in range(0, len(px), 256):
        distance = (np.abs(xs[:, None] - px[None, start:start + 256]) +
                    np.abs(ys[:, None] - py[None, start:start + 256]))
        index = distance.argmin(axis=1)
        value = distance[np.arange(len(xs)), index]
        better = value < best
        best[better] = value[better]
        which[better] = index[better] + start
    return best, which


def set_apart(table, xs, ys):
    """Points where no group may stand: in a macro gap (a soft blockage),
    between a macro and the core's edge, or over a macro (a place that the
    first placement left and legalization will change)."""
    xs, ys = np.asarray(xs, float), np.asarray(ys, float)
    apart = np.zeros(len(xs), bool)
    over = np.zeros(len(xs), bool)
    for kind, x1, y1, x2, y2 in table.blockages:
        if kind == "soft":
            apart |= (xs >= x1) & (xs <= x2) & (ys >= y1) & (ys <= y2)
    middle = (table.core[1] + table.core[3]) / 2
    for _, x1, y1, x2, y2 in table.macros:
        beyond = (ys > y2) if y1 > middle else (ys < y1)
        apart |= (xs >= x1) & (xs <= x2) & beyond
        over |= (xs > x1) & (xs < x2) & (ys > y1) & (ys < y2)
    return apart, over


def reset_bounds(table):
    """Leaves of each domain's reset tree, and the bound for a spare flop:
    the distance from the block's farthest register (with a reset or
    without, and not over a macro) to the nearest leaf of its own domain's
    tree. A spare flop within it takes its domain's reset by a wire no
    longer than the longest that a register of the block would need."""
    leaves = defaultdict(list)
    for name, (domain, x, y) in table.leaves.items():
        leaves[domain].append((name, x, y))
    bound = 0.0
    for domain in DOMAINS:
        members = [r for r in table.registers() if r["domain"] == domain and
                   not any(x1 < r["x"] < x2 and y1 < r["y"] < y2 for _, x1, y1, x2, y2 in table.macros)]
        if not members or not leaves[domain]:
            continue
        values, _ = nearest([r["x"] for r in members], [r["y"] for r in members],
                            [l[1] for l in leaves[domain]], [l[2] for l in leaves[domain]])
        bound = max(bound, float(values.max()))
    return leaves, {domain: bound for domain in DOMAINS}


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

class Counter:
    """Points within a Manhattan radius of candidate centres, by summed
    areas in rotated coordinates (u = x + y, v = x - y), in bins of 5 um."""

    def __init__(self, core, step=5.0):
        x1, y1, x2, y2 = core
        self.u0 = x1 + y1 - 10
        self.v0 = x1 - y2 - 10
        self.step = step
        self.nu = int((x2 + y2 - self.u0) / step) + 3
        self.nv = int((x2 - y1 - self.v0) / step) + 3

    def table(self, xs, ys, weights=None):
        u = ((np.asarray(xs) + np.asarray(ys) - self.u0) / self.step).astype(int)
        v = ((np.asarray(xs) - np.asarray(ys) - self.v0) / self.step).astype(int)
        grid = np.zeros((self.nu + 1, self.nv + 1))
        np.add.at(grid, (u + 1, v + 1), 1.0 if weights is None else weights)
        return grid.cumsum(axis=0).cumsum(axis=1)

    def count(self, sums, cx, cy, radius):
        def bins(value, origin, size):
            return np.clip(np.floor((value - origin) / self.step).astype(int), 0, size - 1)
        ulo = bins(cx + cy - radius, self.u0, self.nu)
        uhi = bins(cx + cy + radius, self.u0, self.nu)
        vlo = bins(cx - cy - radius, self.v0, self.nv)
        vhi = bins(cx - cy + radius, self.v0, self.nv)
        return sums[uhi + 1, vhi + 1] - sums[ulo, vhi + 1] - sums[uhi + 1, vlo] + sums[ulo, vlo]


def channel(table):
    """The channel between the macro rows, from its south to its north edge."""
    x1, y1, x2, y2 = table.core
    low, high = y1, y2
    middle = (y1 + y2) / 2
    for _, mx1, my1, mx2, my2 in table.macros:
        if my2 < middle:
            low = max(low, my2)
        elif my1 > middle:
            high = min(high, my1)
    return low, high


def trunk_centre(table):
    """The tree step's trunk line: the channel's centre, on the row grid."""
    low, high = channel(table)
    rh = table.row_height
    return np.floor((low + high) / 2 / rh) * rh


def candidates(table, args):
    """Lower-left corners of group boxes that keep out of every keep-out."""
    x1, y1, x2, y2 = table.core
    rh = table.row_height
    width, height = args.width, args.rows * rh
    margin = args.edge_margin
    xs = np.arange(x1 + margin, x2 - margin - width, 5.0)
    ys = y1 + rh * np.arange(int(np.ceil(margin / rh)), int((y2 - y1 - margin - height) / rh))
    cx, cy = np.meshgrid(xs, ys)
    cx, cy = cx.ravel(), cy.ravel()
    keep = np.ones(len(cx), bool)

    def clear_of(bx1, by1, bx2, by2):
        return (cx + width <= bx1) | (cx >= bx2) | (cy + height <= by1) | (cy >= by2)

    m = args.macro_margin
    for _, mx1, my1, mx2, my2 in table.macros:
        keep &= clear_of(mx1 - m, my1 - m, mx2 + m, my2 + m)
    for _, bx1, by1, bx2, by2 in table.blockages:
        keep &= clear_of(bx1 - 2, by1 - 2, bx2 + 2, by2 + 2)
    centre = trunk_centre(table)
    low, high = args.trunk_band
    keep &= clear_of(x1, centre + low * rh, x2, centre + high * rh)
    # A group inside the control region keeps room for a tap or two more
    # than planned, so that no packed row crosses its edge
    edge = x1 + table.settings["west_region"]
    keep &= (cx + width <= edge - 15) | (cx >= edge + 2)
    return cx[keep], cy[keep], edge


def plan(args):
    table = Table(args.table)
    rh = table.row_height
    width, height = args.width, args.rows * rh
    cx, cy, edge = candidates(table, args)
    centre_x, centre_y = cx + width / 2, cy + height / 2
    free = np.ones(len(cx), bool)
    counter = Counter(table.core)

    cells = table.standard()
    # Cells and registers where no group may stand are left to the check.
    # Points on a grid over the row area stand for the cells that repair,
    # the tree and later changes will add there.
    apart, over = set_apart(table, [c["x"] for c in cells], [c["y"] for c in cells])
    cells = [c for c, a, o in zip(cells, apart, over) if not (a or o)]
    x1, y1, x2, y2 = table.core
    gx, gy = np.meshgrid(np.arange(x1 + 5, x2 - 5, args.area_grid), np.arange(y1 + 5, y2 - 5, args.area_grid))
    gx, gy = gx.ravel(), gy.ravel()
    apart, over = set_apart(table, gx, gy)
    keep = ~(apart | over)
    for _, bx1, by1, bx2, by2 in table.macros:
        keep &= ~((gx >= bx1) & (gx <= bx2) & (gy >= by1) & (gy <= by2))

    kx = np.concatenate([np.array([c["x"] for c in cells]), gx[keep]])
    ky = np.concatenate([np.array([c["y"] for c in cells]), gy[keep]])
    print(f"spare plan: {len(cells)} cells and {int(keep.sum())} points of the row area to cover")
    regs = {d: [r for r in table.registers() if r["domain"] == d] for d in DOMAINS}
    rx, ry = {}, {}
    for d in DOMAINS:
        apart, over = set_apart(table, [r["x"] for r in regs[d]], [r["y"] for r in regs[d]])
        regs[d] = [r for r, a, o in zip(regs[d], apart, over) if not (a or o)]
        rx[d] = np.array([r["x"] for r in regs[d]])
        ry[d] = np.array([r["y"] for r in regs[d]])
    print(f"spare plan: {len(cx)} candidate sites, {len(cells)} cells, " +
          ", ".join(f"{len(regs[d])} {d} registers" for d in DOMAINS))

    # A group of a domain stands near a leaf of that domain's reset tree, so
    # that its flops can take the domain's reset by a short wire
    leaves, bounds = reset_bounds(table)
    near_leaf = {}
    for d in DOMAINS:
        if not leaves[d]:
            sys.exit(f"spares.py: the table holds no reset-tree leaf of {d}")
        reach = bounds[d] - args.leaf_margin
        gap_to_leaf, _ = nearest(centre_x, centre_y, [l[1] for l in leaves[d]], [l[2] for l in leaves[d]])
        near_leaf[d] = gap_to_leaf <= reach
        print(f"spare plan: {d} groups within {reach:.1f} um of one of its {len(leaves[d])} reset-tree leaves "
              f"(the bound, {bounds[d]:.1f} um, less {args.leaf_margin:g})")

    groups = []
    cell_gap = np.full(len(kx), np.inf)
    reg_gap = {d: np.full(len(regs[d]), np.inf) for d in DOMAINS}

    def add(domain, index, phase):
        x, y = centre_x[index], centre_y[index]
        groups.append((domain, cx[index], cy[index], phase))
        nonlocal cell_gap
        cell_gap = np.minimum(cell_gap, np.abs(kx - x) + np.abs(ky - y))
        reg_gap[domain] = np.minimum(reg_gap[domain], np.abs(rx[domain] - x) + np.abs(ry[domain] - y))
        clash = (np.abs(cx - cx[index]) < width + 10) & (np.abs(cy - cy[index]) < height + rh)
        free[clash] = False

    def best(xs, ys, radius, mask, weights=None):
        sums = counter.table(xs, ys, weights)
        gain = counter.count(sums, centre_x, centre_y, radius)
        gain[~mask] = -1
        index = int(np.argmax(gain))
        return index, gain[index]

    # Control region: groups of each named domain inside it, spread over its
    # registers of that domain
    inside = (cx + width <= edge - 15)
    for domain, count in args.control:
        radius = 100.0
        for _ in range(count):
            while True:
                inside_regs = rx[domain] < edge
                target = inside_regs & (reg_gap[domain] > radius)
                index, gain = best(rx[domain][target], ry[domain][target], radius, free & inside & near_leaf[domain])
                if gain > 0 or radius < 10:
                    break
                radius *= 0.8
            if gain <= 0:
                index, gain = best(kx[kx < edge], ky[kx < edge], 50.0, free & inside & near_leaf[domain])
            if gain < 0:
                sys.exit(f"spares.py: no free site for a {domain} group in the control region")
            add(domain, index, "control")

    # Every cell and area point within the radius of a group, whatever its
    # domain, at sites within reach of some domain's reset leaf. Groups start
    # on a lattice of Manhattan balls that tiles the
    # plane (centres R apart in x and y, on alternate points), each moved to
    # the nearest free site and kept where it covers a point; the rest sweep
    # from west to east, each covering the westmost point left at the free
    # site near it that covers most such points. Of a few lattice offsets,
    # the one that needs the fewest groups is kept.
    radius = args.cell_radius
    x1, y1, x2, y2 = table.core
    order = np.lexsort((ky, kx))
    sums_all = counter.table(kx, ky)
    near_any = np.zeros(len(cx), bool)
    for d in DOMAINS:
        near_any |= near_leaf[d]
    start_free, start_gap = free & near_any, cell_gap.copy()
    choice = None
    for ox in np.arange(0.0, radius, radius / 4):
        for oy in np.arange(0.0, radius, radius / 4):
            trial_free, trial_gap = start_free.copy(), start_gap.copy()
            picked = []

            def take(index):
                picked.append(index)
                np.minimum(trial_gap, np.abs(kx - centre_x[index]) + np.abs(ky - centre_y[index]), out=trial_gap)
                trial_free[(np.abs(cx - cx[index]) < width + 10) & (np.abs(cy - cy[index]) < height + rh)] = False

            points = [(x1 + ox + m * radius, y1 + oy + n * radius)
                      for m in range(-1, int((x2 - x1) / radius) + 2)
                      for n in range(-1, int((y2 - y1) / radius) + 2) if (m + n) % 2 == 0]
            px = np.array([p[0] for p in points])
            py = np.array([p[1] for p in points])
            covering = counter.count(sums_all, px, py, radius) > 0
            for x, y in zip(px[covering], py[covering]):
                distance = np.abs(centre_x - x) + np.abs(centre_y - y)
                distance[~trial_free] = np.inf
                index = int(np.argmin(distance))
                if distance[index] <= radius / 3:
                    take(index)
            unreachable = np.zeros(len(kx), bool)
            while True:
                target = (trial_gap > radius) & ~unreachable
                if not target.any():
                    break
                anchor = order[np.argmax(target[order])]
                near = (np.abs(centre_x - kx[anchor]) + np.abs(centre_y - ky[anchor])) <= radius
                sums = counter.table(kx[target], ky[target])
                gain = counter.count(sums, centre_x, centre_y, radius)
                gain[~(trial_free & near)] = -1
                index = int(np.argmax(gain))
                if gain[index] <= 0:
                    unreachable[anchor] = True
                    continue
                take(index)
            if choice is None or len(picked) < len(choice[0]):
                choice = (picked, trial_free, trial_gap, unreachable)
    open_groups, free[:], cell_gap, unreachable = list(choice[0]), choice[1], choice[2], choice[3]

    # A group whose points all lie within the radius of other groups goes
    fixed_x = np.array([centre_x[g] for g in open_groups] + [x + width / 2 for _, x, _, _ in groups])
    fixed_y = np.array([centre_y[g] for g in open_groups] + [y + height / 2 for _, _, y, _ in groups])
    within = ((np.abs(kx[:, None] - fixed_x[None, :]) + np.abs(ky[:, None] - fixed_y[None, :])) <= radius)
    alive = np.ones(len(fixed_x), bool)
    pruned = 0
    for k in np.argsort(within[:, :len(open_groups)].sum(axis=0)):
        alive[k] = False
        counts = within[:, alive].sum(axis=1)
        if np.all((counts > 0) | ~within.any(axis=1) | ~within[:, k]):
            pruned += 1
        else:
            alive[k] = True
    removed = [g for k, g in enumerate(open_groups) if not alive[k]]
    open_groups = [g for k, g in enumerate(open_groups) if alive[k]]
    free[:] = start_free
    for g in open_groups:
        free[(np.abs(cx - cx[g]) < width + 10) & (np.abs(cy - cy[g]) < height + rh)] = False
    print(f"spare plan: {len(open_groups)} groups cover the cells and row area, {pruned} more were redundant")
    if unreachable.any():
        real = int(unreachable[:len(cells)].sum())
        print(f"spare plan: {real} cells and {int(unreachable.sum()) - real} area points lie beyond {radius:g} um "
              "of every free site; the coverage check judges the cells on the final layout")

    # Domains for those groups: each domain in turn takes the open group
    # that covers most of its registers not yet within the radius of one of
    # its spare flops, and a new site where no open group covers any
    def reg_gain(domain, index, radius):
        target = reg_gap[domain] > radius
        return int(((np.abs(rx[domain][target] - centre_x[index]) +
                     np.abs(ry[domain][target] - centre_y[index])) <= radius).sum())

    active = [d for d in DOMAINS if len(rx[d])]
    while active:
        for domain in list(active):
            if not (reg_gap[domain] > args.register_radius).any():
                active.remove(domain)
                continue
            gains = [reg_gain(domain, index, args.register_radius) if near_leaf[domain][index] else 0
                     for index in open_groups]
            if gains and max(gains) > 0:
                index = open_groups.pop(int(np.argmax(gains)))
                add(domain, index, "registers")
                continue
            target = reg_gap[domain] > args.register_radius
            index, gain = best(rx[domain][target], ry[domain][target], args.register_radius,
                               free & near_leaf[domain])
            if gain <= 0:
                print(f"spare plan: {target.sum()} {domain} registers lie beyond {args.register_radius:g} um "
                      "of every free site in the first placement; the coverage check judges their legal places")
                active.remove(domain)
                continue
            add(domain, index, "registers, new")

    # Open groups left take the domain with the most registers about them,
    # among the domains with a reset-tree leaf near
    for index in open_groups:
        near = {d: int(((np.abs(rx[d] - centre_x[index]) + np.abs(ry[d] - centre_y[index]))
                        <= args.register_radius).sum()) for d in DOMAINS}
        usable = [d for d in DOMAINS if near_leaf[d][index]]
        if not usable:
            ratio = {d: float(nearest([centre_x[index]], [centre_y[index]], [l[1] for l in leaves[d]],
                                      [l[2] for l in leaves[d]])[0][0]) / max(bounds[d], 1.0) for d in DOMAINS}
            usable = [min(DOMAINS, key=lambda d: ratio[d])]
            print(f"spare plan: the group at {cx[index]:.1f} {cy[index]:.1f} is {ratio[usable[0]]:.2f} of the "
                  f"{usable[0]} bound from a leaf of that domain")
        add(max(usable, key=lambda d: (near[d], d == "clk_core")), index, "cells")

    # The rest, where registers are furthest from a spare flop of their domain
    radius = args.register_radius / 2
    while len(groups) < args.groups:
        choice = None
        for domain in DOMAINS:
            target = reg_gap[domain] > radius
            if not target.any():
                continue
            index, gain = best(rx[domain][target], ry[domain][target], radius, free & near_leaf[domain])
            if gain > 0 and (choice is None or gain > choice[2]):
                choice = (domain, index, gain)
        if choice is None:
            radius *= 0.8
            if radius < 10:
                break
            continue
        add(choice[0], choice[1], "fill")

    numbers = defaultdict(int)
    with open(args.out, "w") as out:
        out.write("# spare groups planned by scripts/spares.py plan: domain number x y (lower-left, um) phase\n")
        for domain, x, y, phase in sorted(groups, key=lambda g: (DOMAINS.index(g[0]), g[1], g[2])):
            out.write(f"group {domain} {numbers[domain]:03d} {x:.3f} {y:.3f}\n")
            numbers[domain] += 1
    phases = defaultdict(int)
    for group in groups:
        phases[group[3]] += 1
    print(f"spare plan: {len(groups)} groups (" + ", ".join(f"{d} {numbers[d]}" for d in DOMAINS) +
          "; by phase " + ", ".join(f"{p} {n}" for p, n in phases.items()) + ")")
    print(f"spare plan: worst cell {cell_gap.max():.1f} um, worst register " +
          ", ".join(f"{d} {reg_gap[d].max():.1f}" for d in DOMAINS if len(reg_gap[d])) + " um")


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def coverage(args):
    table = Table(args.table)
    for key in ("cell_bar", "register_bar"):
        if getattr(args, key) is None:
            if f"spare_{key}" not in table.settings:
                sys.exit(f"spares.py: no {key.replace('_', ' ')} given or in {args.table}")
            setattr(args, key, table.settings[f"spare_{key}"])
    if args.control is None:
        args.control = table.control
    groups = groups_of(table)
    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    if args.drop_box:
        x1, y1, x2, y2 = args.drop_box
        dropped = [name for name, g in groups.items() if x1 <= g["x"] <= x2 and y1 <= g["y"] <= y2]
        for name in dropped:
            del groups[name]
        say(f"damage: {len(dropped)} groups in ({x1:g} {y1:g}) ({x2:g} {y2:g}) left out of the table")
    if not groups:
        failures.append("no spare groups")

    say(f"spare coverage of {args.table}, stage {args.stage}")
    say("Manhattan distances between cell centres, um; a unit from the instance name's leading u_ levels,")
    say("or the nearest register's where the name has none")

    # Groups and flops by domain and region
    flops = defaultdict(list)
    for name, group in sorted(groups.items()):
        for cell in group["cells"]:
            if cell["short"] == "flop":
                if cell["domain"] != group["domain"]:
                    failures.append(f"{cell['name']}: clock traced to {cell['domain']}, named {group['domain']}")
                flops[group["domain"]].append(cell)
    counts = defaultdict(int)
    for group in groups.values():
        counts[(group["region"], group["domain"])] += 1
    say("groups by region and domain: " + ", ".join(f"{r} {d} {n}" for (r, d), n in sorted(counts.items())))
    say("spare flops by domain: " + ", ".join(f"{d} {len(flops[d])}" for d in DOMAINS))

    if args.control:
        edge = table.core[0] + table.settings["west_region"]
        for domain, minimum in args.control:
            members = [c for c in flops[domain] if c["region"] == "control"]
            say(f"control region: {len(members)} spare flops of {domain} (at least {minimum * 2})")
            if len(members) < minimum * 2:
                failures.append(f"{len(members)} {domain} spare flops in the control region")
        strays = [c["name"] for g in groups.values() for c in g["cells"]
                  if (c["x"] < edge) != (c["region"] == "control")]
        say(f"control region: {len(strays)} spare cells inside it but not members, or members outside it")
        if strays:
            failures.append(f"{len(strays)} spare cells out of step with the control region: {strays[:3]}")

    # Cells to groups. Cells in a macro gap (a soft blockage) or between a
    # macro and the core's edge, where no group may stand, are listed apart.
    cells = table.standard()
    units = units_of(table, cells)
    # A group's box spans its cells' centres in x and its rows in y
    half_row = table.row_height / 2
    boxes = np.array([[min(c["x"] for c in g["cells"]), min(c["y"] for c in g["cells"]) - half_row,
                       max(c["x"] for c in g["cells"]), max(c["y"] for c in g["cells"]) + half_row]
                      for g in groups.values()]).reshape(-1, 4)
    kx = np.array([c["x"] for c in cells])
    ky = np.array([c["y"] for c in cells])
    gap = np.full(len(cells), np.inf)
    for start in range(0, len(boxes), 64):
        b = boxes[start:start + 64]
        dx = np.maximum(np.maximum(b[None, :, 0] - kx[:, None], kx[:, None] - b[None, :, 2]), 0)
        dy = np.maximum(np.maximum(b[None, :, 1] - ky[:, None], ky[:, None] - b[None, :, 3]), 0)
        gap = np.minimum(gap, (dx + dy).min(axis=1))
    aside, over_macro = set_apart(table, kx, ky)
    if over_macro.any():
        say(f"  {int(over_macro.sum())} cells lie over a macro, not yet legalized: held to no bar")
        if args.stage != "spares":
            failures.append(f"{int(over_macro.sum())} cells over a macro")
    aside |= over_macro
    say("")
    say(f"cells to the nearest group's box (bar {args.cell_bar:g} um)")
    say(f"  {'unit':<40} {'cells':>7} {'mean':>7} {'worst':>7} {'over':>6}")
    by_unit = defaultdict(list)
    for unit, value, apart in zip(units, gap, aside):
        if not apart:
            by_unit[unit].append(value)
    for unit in sorted(by_unit):
        values = np.array(by_unit[unit])
        over = int((values > args.cell_bar).sum())
        say(f"  {unit:<40} {len(values):>7} {values.mean():>7.1f} {values.max():>7.1f} {over:>6}")
    held = gap[~aside]
    over = int((held > args.cell_bar).sum())
    say(f"  {'all':<40} {len(held):>7} {held.mean():>7.1f} {held.max():>7.1f} {over:>6}")
    if aside.any():
        masters = defaultdict(int)
        for cell in np.array(cells, dtype=object)[aside]:
            masters[cell["master"].replace("sky130_fd_sc_hd__", "")] += 1
        say(f"  held to no bar: {int(aside.sum())} cells in the macro gaps or between a macro and the core's edge, "
            f"where no group may stand, worst {gap[aside].max():.1f} um (" +
            ", ".join(f"{m} {n}" for m, n in sorted(masters.items())) + ")")
    if over:
        worst = int(np.argmax(np.where(aside, -1, gap)))
        failures.append(f"{over} cells beyond {args.cell_bar:g} um of a group, worst {cells[worst]['name']} "
                        f"at {gap[worst]:.1f} um")

    # Registers to spare flops of their domain
    say("")
    say(f"registers to the nearest spare flop of their clock domain (bar {args.register_bar:g} um)")
    say(f"  {'unit':<40} {'domain':<9} {'registers':>9} {'mean':>7} {'worst':>7} {'over':>6}")
    registers = table.registers()
    runits = units_of(table, registers)
    rows = defaultdict(list)
    other = defaultdict(int)
    overlaid = 0
    set_aside = 0
    apart, over = set_apart(table, [r["x"] for r in registers], [r["y"] for r in registers])
    for inst, unit, a, o in zip(registers, runits, apart, over):
        if inst["domain"] not in DOMAINS:
            other[inst["domain"]] += 1
            continue
        if o:
            overlaid += 1
            continue
        if a:
            set_aside += 1
            continue
        rows[(unit, inst["domain"])].append(inst)
    total_over = 0
    worst_all = 0.0
    for (unit, domain) in sorted(rows):
        members = rows[(unit, domain)]
        values, _ = nearest([r["x"] for r in members], [r["y"] for r in members],
                            [f["x"] for f in flops[domain]], [f["y"] for f in flops[domain]])
        over = int((values > args.register_bar).sum())
        total_over += over
        worst_all = max(worst_all, float(values.max()))
        say(f"  {unit:<40} {domain:<9} {len(values):>9} {values.mean():>7.1f} {values.max():>7.1f} {over:>6}")
    say(f"  worst {worst_all:.1f} um, {total_over} over the bar")
    if set_aside:
        say(f"  held to no bar: {set_aside} registers in the macro gaps or between a macro and the core's edge")
    if overlaid:
        say(f"  not measured: {overlaid} registers over a macro, not yet legalized")
        if args.stage != "spares":
            failures.append(f"{overlaid} registers over a macro")
    for domain, count in sorted(other.items()):
        say(f"  not measured: {count} registers whose clock is traced to {domain} (no single functional domain)")
    if total_over:
        failures.append(f"{total_over} registers beyond {args.register_bar:g} um of a spare flop of their domain")

    # Spare flops to reset-tree leaves of their domain
    say("")
    if not table.leaves:
        failures.append("the table holds no reset-tree leaf")
    else:
        leaves, bounds = reset_bounds(table)
        say("spare flops to the nearest leaf of their domain's reset tree; the bound is the distance from")
        say("the block's farthest register (with a reset or without) to the nearest leaf of its own domain")
        say(f"  {'domain':<9} {'flops':>6} {'mean':>7} {'worst':>7} {'bound':>7} {'over':>6}")
        for domain in DOMAINS:
            bound = bounds[domain]
            if not flops[domain]:
                continue
            if not leaves[domain]:
                failures.append(f"no reset-tree leaf of {domain}")
                continue
            values, _ = nearest([f["x"] for f in flops[domain]], [f["y"] for f in flops[domain]],
                                [l[1] for l in leaves[domain]], [l[2] for l in leaves[domain]])
            over = int((values > bound).sum())
            say(f"  {domain:<9} {len(values):>6} {values.mean():>7.1f} {values.max():>7.1f} {bound:>7.1f} {over:>6}")
            if over:
                failures.append(f"{over} {domain} spare flops beyond {bound:.1f} um of a reset-tree leaf")

    # Sites unchanged since the spare stage fixed them
    if args.sites:
        fixed = {}
        with open(args.sites) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                name, master, x, y, orient = line.split()
                fixed[name] = (master, float(x), float(y), orient)
        spares = {c["name"]: c for c in table.spares()}
        moved = [n for n, (m, x, y, o) in fixed.items()
                 if n not in spares or spares[n]["master"] != m or abs(spares[n]["ox"] - x) > 0.0005
                 or abs(spares[n]["oy"] - y) > 0.0005 or spares[n]["orient"] != o or spares[n]["status"] != "LOCKED"]
        extra = sorted(set(spares) - set(fixed))
        say("")
        say(f"sites: {len(fixed)} spare cells fixed by the spare stage, {len(moved)} moved, resized, "
            f"unfixed or gone, {len(extra)} not from that stage")
        if moved or extra:
            failures.append(f"spare sites changed: {(moved + extra)[:3]}")

    say("")
    for failure in failures:
        say(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"spare coverage: {verdict}")
    if args.report:
        with open(args.report, "w") as out:
            out.write("# written by scripts/spares.py coverage\n")
            out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Map and its check
# ----------------------------------------------------------------------------

def spare_map(args):
    table = Table(args.table)
    groups = groups_of(table)
    leaves = defaultdict(list)
    for name, (domain, x, y) in table.leaves.items():
        leaves[domain].append((name, x, y))
    with open(args.out, "w") as out:
        out.write("# Spare map of rubythroat_bsc, written by scripts/spares.py map from the final layout.\n")
        out.write("# group: name, domain, region (control or -), centre x y (um), nearest leaf of the\n")
        out.write("#        domain's reset tree and its distance from the group's flops (Manhattan um)\n")
        out.write("# cell:  name, master, origin x y (um), orientation; inputs tied to the group's tie cell\n")
        out.write("#        (LO; the flops' RESET_B and the xor's B to HI), flops' SCE on scan_en, SCD and Q in their\n")
        out.write("#        domain's chain, CLK on a cluster leaf of the domain's tree; other outputs open\n")
        for name in sorted(groups, key=lambda n: (DOMAINS.index(groups[n]["domain"]), n)):
            group = groups[name]
            flops = [c for c in group["cells"] if c["short"] == "flop"]
            fx = np.mean([c["x"] for c in flops]) if flops else group["x"]
            fy = np.mean([c["y"] for c in flops]) if flops else group["y"]
            if not leaves[group["domain"]]:
                sys.exit(f"spares.py: no reset-tree leaf of {group['domain']} in {args.table}")
            leaf = min(leaves[group["domain"]], key=lambda l: abs(l[1] - fx) + abs(l[2] - fy))
            distance = abs(leaf[1] - fx) + abs(leaf[2] - fy)
            region = "control" if group["region"] == "control" else "-"
            out.write(f"group {name} {group['domain']} {region} {group['x']:.3f} {group['y']:.3f} "
                      f"{leaf[0]} {distance:.1f}\n")
            for cell in sorted(group["cells"], key=lambda c: c["name"]):
                out.write(f"cell {cell['name']} {cell['master']} {cell['ox']:.3f} {cell['oy']:.3f} {cell['orient']}\n")
    print(f"spare map: {len(groups)} groups, {sum(len(g['cells']) for g in groups.values())} cells in {args.out}")


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def check(args):
    cells = {}
    groups = 0
    with open(args.map) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "group":
                groups += 1
            elif fields[0] == "cell":
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
            else:
                sys.exit(f"spares.py: {args.map}: unread line: {line.strip()}")
    components = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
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
                if match and match.group(1).startswith("spare_"):
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, DEF_ORIENT[orient], status)
    failures = []
    if units is None:
        failures.append(f"{args.defile} has no units")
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
    if args.sites:
        with open(args.sites) as handle:
            fixed = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        for name, master, x, y, orient in fixed:
            if name not in cells or cells[name] != (master, float(x), float(y), orient):
                failures.append(f"{name}: not at the site where the spare stage fixed it")
        if len(fixed) != len(cells):
            failures.append(f"the spare stage fixed {len(fixed)} cells, the map lists {len(cells)}")
    for failure in failures[:20]:
        print(f"FAIL  spare map: {failure}")
    print(f"spare map: {groups} groups, {len(cells)} cells, {len(components)} spare cells in the DEF: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def pairs(text):
    items = text.split(",") if text else []
    return [(items[i], int(items[i + 1])) for i in range(0, len(items), 2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("plan")
    p.add_argument("--table", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--groups", type=int, required=True)
    p.add_argument("--width", type=float, required=True)
    p.add_argument("--rows", type=int, required=True)
    p.add_argument("--cell-radius", type=float, required=True)
    p.add_argument("--register-radius", type=float, required=True)
    p.add_argument("--control", type=pairs, required=True)
    p.add_argument("--edge-margin", type=float, required=True)
    p.add_argument("--macro-margin", type=float, required=True)
    p.add_argument("--trunk-band", type=lambda t: [float(v) for v in t.split(",")], required=True)
    p.add_argument("--leaf-margin", type=float, required=True)
    p.add_argument("--area-grid", type=float, required=True)

    c = sub.add_parser("coverage")
    c.add_argument("--table", required=True)
    c.add_argument("--stage", required=True,
                   help="spares (before the groups are fixed, where cells may still lie over macros) or final")
    c.add_argument("--cell-bar", type=float, help="default: the table's spare_cell_bar")
    c.add_argument("--register-bar", type=float, help="default: the table's spare_register_bar")
    c.add_argument("--control", type=pairs,
                   help="domain,groups pairs held in the control region; default: the table's")
    c.add_argument("--sites", help="the spare stage's fixed sites, to compare")
    c.add_argument("--drop-box", type=lambda t: [float(v) for v in t.split(",")],
                   help="x1,y1,x2,y2: leave the groups centred there out, to see the check fail")
    c.add_argument("--report")

    m = sub.add_parser("map")
    m.add_argument("--table", required=True)
    m.add_argument("--out", required=True)

    k = sub.add_parser("check")
    k.add_argument("--map", required=True)
    k.add_argument("--def", dest="defile", required=True)
    k.add_argument("--sites")

    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
        return 0
    if args.command == "coverage":
        return coverage(args)
    if args.command == "map":
        spare_map(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
